// Lane crossing FIFO

module tdec_lane_fifo #(
  parameter int WIDTH = 9
) (
  // lane side
  input  logic             wr_clk,
  input  logic             wr_rst,
  input  logic             wr_valid,
  input  logic [WIDTH-1:0] wr_data,
  // core side
  input  logic             rd_clk,
  input  logic             rd_rst,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_run
);

  localparam int DEPTH = 16;
  localparam int PTR_W = 5;

  logic [WIDTH-1:0] mem [DEPTH];

  logic             core_up;
  logic             core_up_wr;
  logic             wr_run;
  logic             wr_run_d1;
  logic             wr_clear;
  logic             wr_full;
  logic             wr_push;
  logic [PTR_W-1:0] wr_bin;
  logic [PTR_W-1:0] wr_bin_next;
  logic [PTR_W-1:0] wr_gray;
  logic [PTR_W-1:0] rd_gray_wr;

  logic             lane_up_rd;
  logic             rd_pop;
  logic [PTR_W-1:0] rd_bin;
  logic [PTR_W-1:0] rd_bin_next;
  logic [PTR_W-1:0] rd_gray;
  logic [PTR_W-1:0] wr_gray_rd;

  // Lane side: see the core side leave reset
  tdec_sync #(.WIDTH(1)) u_core_up_sync (
    .clk (wr_clk),
    .rst (wr_rst),
    .d   (core_up),
    .q   (core_up_wr)
  );

  // Run the lane side only while both sides are out of reset
  always_ff @(posedge wr_clk) begin
    if (wr_rst) begin
      wr_run <= 1'b0;
    end else begin
      wr_run <= core_up_wr;
    end
  end

  // Clear the write pointer two cycles after the run flag falls, so that the
  // core side has seen the flag fall before any bit of the pointer moves
  always_ff @(posedge wr_clk) begin
    wr_run_d1 <= wr_run;
  end

  assign wr_clear = ~wr_run & ~wr_run_d1;

  // Compare with the synchronized read pointer
  tdec_sync #(.WIDTH(PTR_W)) u_rd_gray_sync (
    .clk (wr_clk),
    .rst (wr_rst),
    .d   (rd_gray),
    .q   (rd_gray_wr)
  );

  assign wr_full     = (wr_gray == {~rd_gray_wr[PTR_W-1:PTR_W-2], rd_gray_wr[PTR_W-3:0]});
  assign wr_push     = wr_valid & wr_run & ~wr_full;
  assign wr_bin_next = wr_bin + 1'b1;

  // Write one entry
  always_ff @(posedge wr_clk) begin
    if (wr_push) begin
      mem[wr_bin[PTR_W-2:0]] <= wr_data;
    end
  end

  // Advance the write pointer
  always_ff @(posedge wr_clk) begin
    if (wr_clear) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else if (wr_push) begin
      wr_bin  <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  // Core side: report leaving reset to the lane side
  always_ff @(posedge rd_clk) begin
    if (rd_rst) begin
      core_up <= 1'b0;
    end else begin
      core_up <= 1'b1;
    end
  end

  // See the lane side run
  tdec_sync #(.WIDTH(1)) u_lane_up_sync (
    .clk (rd_clk),
    .rst (rd_rst),
    .d   (wr_run),
    .q   (lane_up_rd)
  );

  tdec_sync #(.WIDTH(PTR_W)) u_wr_gray_sync (
    .clk (rd_clk),
    .rst (rd_rst),
    .d   (wr_gray),
    .q   (wr_gray_rd)
  );

  assign rd_pop      = lane_up_rd & (rd_gray != wr_gray_rd);
  assign rd_bin_next = rd_bin + 1'b1;

  // Advance the read pointer, held clear while the lane side is down
  always_ff @(posedge rd_clk) begin
    if (!lane_up_rd) begin
      rd_bin  <= '0;
      rd_gray <= '0;
    end else if (rd_pop) begin
      rd_bin  <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

  // Register one entry a cycle towards the demux
  always_ff @(posedge rd_clk) begin
    if (rd_rst) begin
      rd_valid <= 1'b0;
      rd_run   <= 1'b0;
    end else begin
      rd_valid <= rd_pop;
      rd_run   <= lane_up_rd;
    end
  end

  always_ff @(posedge rd_clk) begin
    if (rd_pop) begin
      rd_data <= mem[rd_bin[PTR_W-2:0]];
    end
  end

endmodule
