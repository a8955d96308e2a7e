// Output FIFO from clk_smp to clk_lnk. Words are held in flops written in the
// write clock and read through a mux at the read pointer. Each side compares
// its own pointer with the other side's Gray pointer seen through two-flop
// synchronizers, so full and empty may clear a few cycles late but are never
// missed. Each reset input already combines both sides, so either side's reset
// clears both pointers.
module dbf_async_fifo #(
  parameter int WIDTH = 36,
  parameter int DEPTH = 16
) (
  input  logic             clk_wr,
  input  logic             rst_wr_n,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,
  input  logic             clk_rd,
  input  logic             rst_rd_n,
  input  logic             rd_en,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_empty
);

  localparam int ADDR_W = $clog2(DEPTH);

  logic [WIDTH-1:0] storage [DEPTH];

  logic [ADDR_W:0] wr_binary;
  logic [ADDR_W:0] wr_binary_next;
  logic [ADDR_W:0] wr_gray;
  logic [ADDR_W:0] wr_gray_synced;

  logic [ADDR_W:0] rd_binary;
  logic [ADDR_W:0] rd_binary_next;
  logic [ADDR_W:0] rd_gray;
  logic [ADDR_W:0] rd_gray_synced;

  // Write side
  assign wr_binary_next = wr_binary + 1'b1;

  always_ff @(posedge clk_wr or negedge rst_wr_n) begin
    if (!rst_wr_n) begin
      wr_binary <= '0;
      wr_gray <= '0;
    end else if (wr_en) begin
      wr_binary <= wr_binary_next;
      wr_gray <= wr_binary_next ^ (wr_binary_next >> 1);
    end
  end

  always_ff @(posedge clk_wr) begin
    if (wr_en) begin
      storage[wr_binary[ADDR_W-1:0]] <= wr_data;
    end
  end

  // Full when the write pointer is one lap ahead of the read pointer
  assign wr_full = wr_gray == {~rd_gray_synced[ADDR_W:ADDR_W-1], rd_gray_synced[ADDR_W-2:0]};

  // Read side
  assign rd_binary_next = rd_binary + 1'b1;

  always_ff @(posedge clk_rd or negedge rst_rd_n) begin
    if (!rst_rd_n) begin
      rd_binary <= '0;
      rd_gray <= '0;
    end else if (rd_en) begin
      rd_binary <= rd_binary_next;
      rd_gray <= rd_binary_next ^ (rd_binary_next >> 1);
    end
  end

  assign rd_data = storage[rd_binary[ADDR_W-1:0]];
  assign rd_empty = rd_gray == wr_gray_synced;

  // Pointer synchronizers
  for (genvar i = 0; i <= ADDR_W; i++) begin : g_sync
    dbf_sync u_sync_rd_gray (
      .clk(clk_wr),
      .rst_n(rst_wr_n),
      .d(rd_gray[i]),
      .q(rd_gray_synced[i])
    );

    dbf_sync u_sync_wr_gray (
      .clk(clk_rd),
      .rst_n(rst_rd_n),
      .d(wr_gray[i]),
      .q(wr_gray_synced[i])
    );
  end

  // Caller protocol
  // Neither check needs a reset term, because both pointers are equal in reset.
  assert property (@(posedge clk_wr) !(wr_en && wr_full))
    else $error("dbf_async_fifo: write while full");

  assert property (@(posedge clk_rd) !(rd_en && rd_empty))
    else $error("dbf_async_fifo: read while empty");

endmodule
