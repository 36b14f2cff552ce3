// Pin and second register of one filter-bank stream.
module fmt_input_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pin_valid,
  input  logic [3:0]  pin_phase,
  input  logic [63:0] pin_data,
  output logic        beat_valid,
  output logic [3:0]  beat_phase,
  output logic [63:0] beat_data
);

  logic        pin_valid_q;
  logic [3:0]  pin_phase_q;
  logic [63:0] pin_data_q;

  // S1 AT THE PINS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid_q <= 1'b0;
      pin_phase_q <= '0;
      pin_data_q <= '0;
    end else begin
      pin_valid_q <= pin_valid;
      pin_phase_q <= pin_phase;
      pin_data_q <= pin_data;
    end
  end

  // S2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_phase <= '0;
      beat_data <= '0;
    end else begin
      beat_valid <= pin_valid_q;
      beat_phase <= pin_phase_q;
      beat_data <= pin_data_q;
    end
  end

endmodule
