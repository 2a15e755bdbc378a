module forward_delay (
  input          clk,
  input          rst_n,
  input          scan_en,
  input          start,
  input  [6:0]   start_rob,
  input  [127:0] read_data,
  output         fwd_valid,
  output [127:0] fwd_data,
  output [6:0]   fwd_rob
);

  // six stages put the data read at the issue edge into the slot of that edge at return tap 0
  localparam STAGES = 6;

  reg  [STAGES-1:0]     valid;
  wire [135*STAGES-1:0] stage;

  always @(posedge clk) begin
    if (!rst_n)
      valid <= {STAGES{1'b0}};
    else
      valid <= {valid[STAGES-2:0], start};
  end

  genvar s;
  generate
    for (s = 0; s < STAGES; s = s + 1) begin : delay
      wire         gated_clk;
      reg  [134:0] held;

      if (s == 0) begin : first
        clock_gate u_gate (
          .clk         (clk),
          .enable      (start),
          .test_enable (scan_en),
          .gated_clk   (gated_clk)
        );

        always @(posedge gated_clk)
          held <= {start_rob, read_data};
      end else begin : later
        clock_gate u_gate (
          .clk         (clk),
          .enable      (valid[s - 1]),
          .test_enable (scan_en),
          .gated_clk   (gated_clk)
        );

        always @(posedge gated_clk)
          held <= stage[135 * (s - 1) +: 135];
      end

      assign stage[135 * s +: 135] = held;
    end
  endgenerate

  assign fwd_valid = valid[STAGES-1];
  assign fwd_rob = stage[135 * STAGES - 1 -: 7];
  assign fwd_data = stage[135 * (STAGES - 1) +: 128];

endmodule
