// Two-entry RGB output buffer whose port signals all come straight from flops.
module dmdn_pix_out
  import dmdn_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // OUTPUT STREAM
  input  logic        push,
  input  logic [71:0] push_data,
  input  logic        push_sof,
  input  logic        push_eol,
  input  logic        push_last,     // last beat of the frame
  output logic        full,
  output logic        full_next,

  // RGB OUT
  output logic        m_pix_valid,
  input  logic        m_pix_ready,
  output logic [71:0] m_pix_data,
  output logic        m_pix_sof,
  output logic        m_pix_eol,

  output logic        frame_done
);

  localparam int ENTRY_W = 75;

  logic               head_clk;
  logic               spare_clk;
  logic               head_valid;
  logic               head_valid_port;   // drives m_pix_valid alone
  logic               spare_valid;
  logic               head_valid_next;
  logic               spare_valid_next;
  logic               head_last;
  logic               hand_over;
  logic               head_load;
  logic               spare_load;
  logic [ENTRY_W-1:0] spare;

  // HANDSHAKE
  assign m_pix_valid = head_valid_port & !rst;
  assign hand_over   = head_valid & !rst & m_pix_ready;
  assign frame_done  = hand_over & head_last;

  // OCCUPANCY
  // The spare entry fills only while the head waits, so a beat that meets an
  // empty or departing head leaves one cycle after it arrives.
  assign head_load        = push ? (!head_valid | hand_over) : (hand_over & spare_valid);
  assign spare_load       = push & head_valid & !hand_over;
  assign head_valid_next  = push | spare_valid | (head_valid & !hand_over);
  assign spare_valid_next = spare_load | (spare_valid & !hand_over);
  assign full             = spare_valid;
  assign full_next        = spare_valid_next;

  // head_valid also feeds the buffer logic, which places it mid-die, so a copy with the same
  // next state drives the port from beside the east pins. Both carry keep, or synthesis
  // merges them into one flop.
  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid_port <= 1'b0;
    end else begin
      head_valid_port <= head_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      spare_valid <= 1'b0;
    end else begin
      spare_valid <= spare_valid_next;
    end
  end

  // HEAD ENTRY
  dmdn_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load | rst),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (rst) begin
      {head_last, m_pix_eol, m_pix_sof} <= '0;
    end else if (spare_valid) begin
      {head_last, m_pix_eol, m_pix_sof} <= spare[ENTRY_W-1:72];
    end else begin
      {head_last, m_pix_eol, m_pix_sof} <= {push_last, push_eol, push_sof};
    end
  end

  always_ff @(posedge head_clk) begin
    m_pix_data <= spare_valid ? spare[71:0] : push_data;
  end

  // SPARE ENTRY
  dmdn_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load | rst),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare <= {push_last, push_eol, push_sof, push_data};
  end

  // BUFFER RULES
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(push && spare_valid)) else $error("dmdn_pix_out: push into a full buffer");
    end
  end

endmodule
