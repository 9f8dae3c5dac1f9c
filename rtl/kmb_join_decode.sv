// Window advance decode

(* keep_hierarchy *)
module kmb_join_decode
  import kmb_join_pkg::*;
#(
  parameter int LANES = 12,
  parameter bit OR_EQUAL = 1'b0
) (
  input  logic [(LANES-1)*ORDER_BITS-1:0] lane_order,
  input  logic [ORDER_BITS-1:0]           lane_bound,
  input  logic [ORDER_BITS-1:0]           own_max,
  input  logic [ORDER_BITS-1:0]           other_max,
  input  logic                            prime,
  input  logic                            equal_enable,
  output logic [LANES:0]                  select
);

  logic [LANES-2:0] below;
  logic             full;

  // Compare every lane but the last with the other window's maximum
  for (genvar k = 0; k < LANES - 1; k++) begin : g_lane
    logic less;
    logic equal;

    assign {less, equal} = order_compare(lane_order[ORDER_BITS*k +: ORDER_BITS], lane_bound);
    assign below[k] = less | (equal & OR_EQUAL);
  end

  // Compare the last lane as less | (equal & enable) from private copies of both maxima.
  // The stream side builds it as the complement of other <= own, with the inverted enable
  // as carry. Revision A, whose carry is high, then times the whole equal path that
  // revision B uses, where a plain equal & enable term would be left untimed and slow.
  if (OR_EQUAL) begin : g_or_equal
    assign full = order_below(own_max, other_max, equal_enable);
  end else begin : g_strict
    assign full = ~order_below(other_max, own_max, ~equal_enable);
  end

  // Give the full advance priority, so that exactly one select is active
  always_comb begin
    select = '0;
    select[LANES] = prime | full;
    select[0] = ~prime & ~full & ~below[0];
    for (int j = 1; j < LANES - 1; j++) begin
      select[j] = ~prime & ~full & below[j-1] & ~below[j];
    end
    select[LANES-1] = ~prime & ~full & below[LANES-2];
  end

endmodule
