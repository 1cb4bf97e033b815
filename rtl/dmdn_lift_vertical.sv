// Streamed forward 5/3 vertical step of one column, kept in two fields of a line-buffer word.
module dmdn_lift_vertical #(
  parameter int X_W     = 13,   // column value
  parameter int FIELD_W = 16,   // stored field
  parameter int SUM_W   = 17,   // arithmetic
  parameter int COEF_W  = 14    // emitted S and D
) (
  input  logic                clk,

  // COLUMN VALUE AND ROW KIND, TICK AFTER THE READ
  input  logic [X_W-1:0]      x,
  input  logic                row_first,    // row 0
  input  logic                row_odd,      // odd row before the last
  input  logic                row_even,     // even row from 2 on
  input  logic                row_last,     // last row
  input  logic                row_virtual,  // row after the last, emits the stored row
  input  logic                pair_zero,    // even row 2

  // FIELDS READ, TWO TICKS AFTER THE READ
  input  logic [FIELD_W-1:0]  rd_f0,
  input  logic [FIELD_W-1:0]  rd_f1,

  // FIELDS TO WRITE BACK, FIVE TICKS AFTER THE READ
  input  logic                wr_capture,   // an element in its third tick after the read
  output logic [FIELD_W-1:0]  wr_f0,
  output logic [FIELD_W-1:0]  wr_f1,

  // EMITTED ROW, FOUR TICKS AFTER THE READ
  output logic [COEF_W-1:0]   out_s,
  output logic [COEF_W-1:0]   out_d
);

  logic signed [X_W-1:0]    x_1;
  logic signed [X_W:0]      one_minus_x_1;
  logic                     first_1;
  logic                     odd_1;
  logic                     even_1;
  logic                     last_1;
  logic                     virtual_1;
  logic                     pair_zero_1;

  logic signed [SUM_W-1:0]  stored_0;
  logic signed [SUM_W-1:0]  stored_1;
  logic signed [SUM_W-1:0]  predict_odd;
  logic signed [SUM_W-1:0]  accumulate;
  logic signed [SUM_W-1:0]  predict_even_sum;
  logic signed [SUM_W-1:0]  detail_even;
  logic signed [SUM_W-1:0]  detail_last;

  logic signed [SUM_W-1:0]  field0_2;
  logic signed [SUM_W-1:0]  field1_2;
  logic signed [SUM_W-1:0]  accumulate_2;
  logic signed [SUM_W-1:0]  addend_2;       // F1 as the update adds it
  logic                     last_2;
  logic                     virtual_2;

  logic signed [SUM_W-1:0]  update_sum;
  logic signed [SUM_W-1:0]  smooth;

  // OPERANDS
  always_ff @(posedge clk) begin
    x_1           <= x;
    one_minus_x_1 <= (X_W+1)'(1) - (X_W+1)'($signed(x));
    first_1       <= row_first;
    odd_1         <= row_odd;
    even_1        <= row_even;
    last_1        <= row_last;
    virtual_1     <= row_virtual;
    pair_zero_1   <= row_even && pair_zero;
  end

  // FIELD UPDATE
  // Stored fields are sign-extended, so narrowing them to SUM_W is exact.
  assign stored_0         = SUM_W'($signed(rd_f0));
  assign stored_1         = SUM_W'($signed(rd_f1));
  assign predict_odd      = (SUM_W'(x_1) <<< 1) - stored_0;
  assign accumulate       = (stored_0 <<< 2) + stored_1 + SUM_W'(2);
  assign predict_even_sum = stored_0 + SUM_W'(one_minus_x_1);
  assign detail_even      = predict_even_sum >>> 1;
  assign detail_last      = SUM_W'(x_1) - stored_0;

  always_ff @(posedge clk) begin
    if (first_1 || even_1) begin
      field0_2 <= SUM_W'(x_1);
    end else if (odd_1) begin
      field0_2 <= predict_odd;
    end else begin
      field0_2 <= stored_0;
    end

    if (first_1) begin
      field1_2 <= '0;
    end else if (odd_1) begin
      field1_2 <= accumulate;
    end else if (even_1) begin
      field1_2 <= detail_even;
    end else if (last_1) begin
      field1_2 <= detail_last;
    end else begin
      field1_2 <= stored_1;
    end

    // Row 2 counts its detail twice, because the detail before row 0 mirrors it. The
    // doubling is chosen here so that the update sum in the next tick has no select in front.
    if (first_1) begin
      addend_2 <= '0;
    end else if (odd_1) begin
      addend_2 <= accumulate;
    end else if (pair_zero_1) begin
      addend_2 <= detail_even <<< 1;
    end else if (even_1) begin
      addend_2 <= detail_even;
    end else if (last_1) begin
      addend_2 <= detail_last;
    end else begin
      addend_2 <= stored_1;
    end

    accumulate_2 <= even_1 ? stored_1 : accumulate;
    last_2       <= last_1;
    virtual_2    <= virtual_1;
  end

  // SMOOTH COEFFICIENT
  assign update_sum = accumulate_2 + addend_2;
  assign smooth     = update_sum >>> 2;

  always_ff @(posedge clk) begin
    out_s <= COEF_W'(virtual_2 ? field0_2 : smooth);
    out_d <= COEF_W'(field1_2);
  end

  // WRITE-BACK FIELDS
  // The macro input is driven from flops. Elements come at most one per two ticks, so a
  // field loaded here is still held in the write tick two ticks later.
  always_ff @(posedge clk) begin
    if (wr_capture) begin
      wr_f0 <= FIELD_W'(last_2 ? smooth : field0_2);
      wr_f1 <= FIELD_W'(field1_2);
    end
  end

endmodule
