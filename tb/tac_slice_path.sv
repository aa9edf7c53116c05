// SLICE OF AN INSTANCE PATH
// A probe bound to a cell finds its slice from the slice[i].slice_unit part of its own instance path, which
// survives the flattening of the mutant runs.
package tac_slice_path_pkg;

  function automatic int slice_of(input string path);
    for (int i = 0; i + 6 < path.len(); i++) begin
      if (path.substr(i, i + 5) == "slice[") begin
        int j = i + 6;
        int number = 0;
        while (j < path.len() && path.getc(j) inside {["0" : "9"]}) begin
          number = 10 * number + int'(path.getc(j) - "0");
          j++;
        end
        if (j > i + 6 && path.substr(j, j + 11) == "].slice_unit") return number;
      end
    end
    return -1;
  endfunction

endpackage
