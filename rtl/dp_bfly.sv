module dp_bfly (
  input  logic [15:0] m_a,
  input  logic [15:0] m_b,
  input  logic [11:0] bm_l,
  input  logic [11:0] bm_n,
  input  logic [12:0] delta,
  output logic [15:0] m_even,
  output logic        d_even,
  output logic [15:0] m_odd,
  output logic        d_odd
);

  // The candidates are kept whole, because synthesis may otherwise choose the operands and add
  // after the compare, which puts a carry chain behind the decision.
  logic [15:0] delta_wide;
  (* keep *) logic [15:0] even_a;
  (* keep *) logic [15:0] even_b;
  (* keep *) logic [15:0] odd_a;
  (* keep *) logic [15:0] odd_b;
  logic [15:0] even_sum;
  logic [15:0] even_carry;
  logic [15:0] odd_sum;
  logic [15:0] odd_carry;
  logic [15:0] even_diff;
  logic [15:0] odd_diff;

  assign delta_wide = {{3{delta[12]}}, delta};

  // candidates
  assign even_a = m_a + {4'd0, bm_l};
  assign even_b = m_b + {4'd0, bm_n};
  assign odd_a = m_a + {4'd0, bm_n};
  assign odd_b = m_b + {4'd0, bm_l};

  // The compare takes b when a - b > 0. It forms a - b - 1 instead, so the sign bit alone
  // decides and no zero detect follows the add. The three terms are reduced in carry-save
  // form first, so the loop holds a single carry-propagate add.
  assign even_sum = m_a ^ ~m_b ^ delta_wide;
  assign even_carry = (m_a & ~m_b) | (m_a & delta_wide) | (~m_b & delta_wide);
  assign odd_sum = m_a ^ ~m_b ^ ~delta_wide;
  assign odd_carry = (m_a & ~m_b) | (m_a & ~delta_wide) | (~m_b & ~delta_wide);
  assign even_diff = even_sum + {even_carry[14:0], 1'b0};
  assign odd_diff = odd_sum + {odd_carry[14:0], 1'b1};

  // select
  assign d_even = ~even_diff[15];
  assign d_odd = ~odd_diff[15];
  assign m_even = d_even ? even_b : even_a;
  assign m_odd = d_odd ? odd_b : odd_a;

endmodule
