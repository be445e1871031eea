// North-edge trace output registers of both directions.
// Each direction has its pin registers and one skid register. The trace writer's ready only
// advances these two registers; the ready toward the trace buffer is the registered state
// "skid register empty", so no path runs from a ready pin into the trace buffer.
module d2d_trace_out (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         a_valid,
  input  logic [255:0] a_data,
  input  logic [15:0]  a_tag,
  output logic         a_ready,
  input  logic         b_valid,
  input  logic [255:0] b_data,
  input  logic [15:0]  b_tag,
  output logic         b_ready,
  output logic         trc_a_valid,
  output logic [255:0] trc_a_data,
  output logic [15:0]  trc_a_tag,
  input  logic         trc_a_ready,
  output logic         trc_b_valid,
  output logic [255:0] trc_b_data,
  output logic [15:0]  trc_b_tag,
  input  logic         trc_b_ready
);

  // Direction A
  logic         pin_a_valid_q;
  logic         skid_a_valid_q;
  logic [255:0] skid_a_data_q;
  logic [15:0]  skid_a_tag_q;
  logic         take_a;
  logic         pin_a_free;
  logic         accept_a;

  // The reset asserts asynchronously ahead of the synchronous clear of the valid register, so
  // the pin valid is gated with it: no beat is offered in the cycle in which the reset begins.
  assign trc_a_valid = pin_a_valid_q & rst_n;
  assign a_ready = ~skid_a_valid_q;
  assign accept_a = a_valid & ~skid_a_valid_q;
  assign take_a = pin_a_valid_q & trc_a_ready;
  assign pin_a_free = ~pin_a_valid_q | take_a;

  always_ff @(posedge clk) begin
    if (pin_a_free) begin
      trc_a_data <= skid_a_valid_q ? skid_a_data_q : a_data;
      trc_a_tag <= skid_a_valid_q ? skid_a_tag_q : a_tag;
    end
    if (accept_a & ~pin_a_free) begin
      skid_a_data_q <= a_data;
      skid_a_tag_q <= a_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_a_valid_q <= 1'b0;
      skid_a_valid_q <= 1'b0;
    end else begin
      if (pin_a_free) begin
        pin_a_valid_q <= skid_a_valid_q | accept_a;
      end
      if (pin_a_free) begin
        skid_a_valid_q <= 1'b0;
      end else if (accept_a) begin
        skid_a_valid_q <= 1'b1;
      end
    end
  end

  // Direction B
  logic         pin_b_valid_q;
  logic         skid_b_valid_q;
  logic [255:0] skid_b_data_q;
  logic [15:0]  skid_b_tag_q;
  logic         take_b;
  logic         pin_b_free;
  logic         accept_b;

  assign trc_b_valid = pin_b_valid_q & rst_n;
  assign b_ready = ~skid_b_valid_q;
  assign accept_b = b_valid & ~skid_b_valid_q;
  assign take_b = pin_b_valid_q & trc_b_ready;
  assign pin_b_free = ~pin_b_valid_q | take_b;

  always_ff @(posedge clk) begin
    if (pin_b_free) begin
      trc_b_data <= skid_b_valid_q ? skid_b_data_q : b_data;
      trc_b_tag <= skid_b_valid_q ? skid_b_tag_q : b_tag;
    end
    if (accept_b & ~pin_b_free) begin
      skid_b_data_q <= b_data;
      skid_b_tag_q <= b_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_b_valid_q <= 1'b0;
      skid_b_valid_q <= 1'b0;
    end else begin
      if (pin_b_free) begin
        pin_b_valid_q <= skid_b_valid_q | accept_b;
      end
      if (pin_b_free) begin
        skid_b_valid_q <= 1'b0;
      end else if (accept_b) begin
        skid_b_valid_q <= 1'b1;
      end
    end
  end

endmodule
