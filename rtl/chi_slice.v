// Two-entry register slice for one valid/ready channel at full throughput.
module chi_slice #(
  parameter WIDTH = 64
) (
  input              clk,
  input              rst_n,
  input              scan_en,
  input              in_valid,
  output             in_ready,
  input  [WIDTH-1:0] in_data,
  output             out_valid,
  input              out_ready,
  output [WIDTH-1:0] out_data
);

  // STATE
  reg             ready;        // skid entry free
  reg             main_valid;
  reg             skid_valid;

  // PAYLOAD
  reg [WIDTH-1:0] main_data_n;  // held inverted
  reg [WIDTH-1:0] skid_data;

  wire            clk_skid;

  wire            take_in = in_valid & ready;
  wire            main_free = ~main_valid | out_ready;

  always @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready <= 1'b0;
    end else begin
      if (main_free) begin
        main_valid <= skid_valid | take_in;
      end

      if (main_free) begin
        skid_valid <= 1'b0;
      end else if (take_in) begin
        skid_valid <= 1'b1;
      end

      ready <= main_free | ~(skid_valid | take_in);
    end
  end

  // ENTRIES
  // Both loads depend on a valid or a ready from a port or a partition,
  // which come too late for a clock gate's enable. The skid entry loads
  // whenever it is free, and its valid flag says whether the load counts.
  // The output entry loads whenever it is free as well, so the input valid
  // reaches only the flags and never the payload's enables.
  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (ready),
    .test_enable (scan_en),
    .gated_clk   (clk_skid)
  );

  // The kit's flops have only an inverted output, so the output entry holds
  // the complement and its flop drives out_data without an inverter.
  always @(posedge clk) begin
    if (main_free) begin
      main_data_n <= ~(skid_valid ? skid_data : in_data);
    end
  end

  always @(posedge clk_skid) begin
    skid_data <= in_data;
  end

  assign in_ready = ready;
  assign out_valid = main_valid;
  assign out_data = ~main_data_n;

endmodule
