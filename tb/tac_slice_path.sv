// SLICE OF AN INSTANCE PATH
// A probe bound to a cell finds its slice from the slice[i].slice_unit part of its own instance path, and an
// array its bank and component from the generate blocks around it. These names survive the flattening of the
// mutant runs.
package tac_slice_path_pkg;

  // the number between prefix and suffix, or -1
  function automatic int path_number(input string path, input string prefix, input string suffix);
    for (int i = 0; i + prefix.len() < path.len(); i++) begin
      if (path.substr(i, i + prefix.len() - 1) == prefix) begin
        int j = i + prefix.len();
        int number = 0;
        while (j < path.len() && path.getc(j) inside {["0" : "9"]}) begin
          number = 10 * number + int'(path.getc(j) - "0");
          j++;
        end
        if (j > i + prefix.len() && path.substr(j, j + suffix.len() - 1) == suffix) return number;
      end
    end
    return -1;
  endfunction

  function automatic int slice_of(input string path);
    return path_number(path, "slice[", "].slice_unit");
  endfunction

endpackage
