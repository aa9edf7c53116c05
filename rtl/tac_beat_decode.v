// Beat decode of the accumulating control, as the group sequencer makes it
// for its shared registers. Each slice copy has one of its own; as a module
// of its own it is not merged with the others in synthesis.
module tac_beat_decode (
    input        beat_valid,
    input  [6:0] beat_index,
    input        beat_mark,
    input        group_open,
    input        group_bank,
    input        products_empty,    // no product counted in the open group
    input        products_full,     // the group has its 128 products
    input  [1:0] dropped,           // a bit per bank
    output       next_acc_valid,
    output       beat_first,
    output       beat_bank
);

    wire start_beat = beat_mark && beat_index == 7'd0;
    wire open_now = beat_valid && !group_open && start_beat;
    wire member = beat_valid && (group_open || start_beat);
    wire beat_extra = !open_now && products_full;
    wire beat_dropped = !open_now && dropped[beat_bank];

    assign beat_bank = open_now ? !group_bank : group_bank;
    assign beat_first = open_now || products_empty;
    assign next_acc_valid = member && !beat_extra && !beat_dropped;

endmodule
