// Sample port flops, with invalid and pre-stream cycles forced to zero
module mlse_input_stage (
  input  logic        clk,
  input  logic        live,
  input  logic        smp_valid,
  input  logic [31:0] smp_data,
  output logic        sample_valid,
  output logic [31:0] sample_data
);

  logic        valid_q;
  logic [31:0] data_q;

  always_ff @(posedge clk) begin
    valid_q <= smp_valid;
    data_q <= smp_data;
  end

  assign sample_valid = valid_q && live;
  assign sample_data = sample_valid ? data_q : '0;

endmodule
