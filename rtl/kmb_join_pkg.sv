// Join entry formats

package kmb_join_pkg;

  import kmb_pkg::*;

  // Shifted keys carry a bias of 2^20, so that every offset keeps them positive and in order
  localparam int SHIFT_BITS = KEY_BITS + 2;
  localparam int ORDER_BITS = SHIFT_BITS + 1;
  localparam int OFFSET_BITS = 15;

  // Stream entry: valid, edge, shifted key, index
  localparam int STREAM_BITS = 2 + SHIFT_BITS + INDEX_BITS;

  // List entry: valid, key, index
  localparam int LIST_BITS = 1 + KEY_BITS + INDEX_BITS;

  // Prefetch rows per side
  localparam int PREFETCH_SLOTS = 4;

  // Selects per decode replica
  localparam int SELECT_LOADS = 64;

  // Order a stream entry by {not valid, shifted key}
  function automatic logic [ORDER_BITS-1:0] stream_order(input logic [STREAM_BITS-1:0] entry);
    return {~entry[STREAM_BITS-1], entry[INDEX_BITS +: SHIFT_BITS]};
  endfunction

  // Order a list entry the same way, with the bias added
  function automatic logic [ORDER_BITS-1:0] list_order(input logic [LIST_BITS-1:0] entry);
    return {~entry[LIST_BITS-1], 1'b0, entry[LIST_BITS-1], entry[INDEX_BITS +: KEY_BITS]};
  endfunction

  // Levels of the compare trees, one for ORDER_BITS leaves and one for ORDER_BITS+1
  localparam int ORDER_LEVELS = $clog2(ORDER_BITS);
  localparam int BELOW_LEVELS = $clog2(ORDER_BITS + 1);

  // Compare two order values as a tree of {less, equal} pairs, most significant half first.
  // The loops have constant bounds and each level's width is a shift, so that
  // the simulator flattens the tree.
  function automatic logic [1:0] order_compare(input logic [ORDER_BITS-1:0] value, input logic [ORDER_BITS-1:0] other);
    logic [ORDER_BITS-1:0] less;
    logic [ORDER_BITS-1:0] equal;
    less = ~value & other;
    equal = ~(value ^ other);
    for (int level = 0; level < ORDER_LEVELS; level++) begin
      for (int i = 0; i < (ORDER_BITS + 1) / 2; i++) begin
        if (i < ((ORDER_BITS - 1) >> (level + 1)) + 1) begin
          if (2 * i + 1 < ((ORDER_BITS - 1) >> level) + 1) begin
            less[i] = less[2*i+1] | (equal[2*i+1] & less[2*i]);
            equal[i] = equal[2*i+1] & equal[2*i];
          end else begin
            less[i] = less[2*i];
            equal[i] = equal[2*i];
          end
        end
      end
    end
    return {less[0], equal[0]};
  endfunction

  // Give less | (equal & carry) from one tree, the carry entering below the lowest bit
  function automatic logic order_below(input logic [ORDER_BITS-1:0] value, input logic [ORDER_BITS-1:0] other,
                                       input logic carry);
    logic [ORDER_BITS:0] less;
    logic [ORDER_BITS:0] equal;
    less = {~value & other, carry};
    equal = {~(value ^ other), ~carry};
    for (int level = 0; level < BELOW_LEVELS; level++) begin
      for (int i = 0; i < (ORDER_BITS + 2) / 2; i++) begin
        if (i < (ORDER_BITS >> (level + 1)) + 1) begin
          if (2 * i + 1 < (ORDER_BITS >> level) + 1) begin
            less[i] = less[2*i+1] | (equal[2*i+1] & less[2*i]);
            equal[i] = equal[2*i+1] & equal[2*i];
          end else begin
            less[i] = less[2*i];
            equal[i] = equal[2*i];
          end
        end
      end
    end
    return less[0];
  endfunction

endpackage
