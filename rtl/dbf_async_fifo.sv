// Output FIFO from clk_smp to clk_lnk. Words are held in flops written in the
// write clock and read through a mux at the read pointer, and each side
// compares its own pointer with the other side's Gray pointer through
// two-flop synchronizers. Each reset acts at once on its own side only, and
// either one starts a clear that both sides take on their own clock edges:
// the write side holds, the read side stops and clears its pointer, and the
// write side then clears its own and lets the read side run once that has
// crossed. All that passes between the sides is a Gray pointer bit or a
// level through a two-flop synchronizer.
module dbf_async_fifo #(
  parameter int WIDTH = 36,
  parameter int DEPTH = 16
) (
  input  logic             clk_wr,
  input  logic             rst_wr_n,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,
  output logic             wr_ready,
  input  logic             clk_rd,
  input  logic             rst_rd_n,
  input  logic             rst_rd_port_n,
  input  logic             rd_en,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_empty
);

  localparam int ADDR_W = $clog2(DEPTH);

  // The write side holds this long before it trusts the read side's
  // acknowledge, so that an acknowledge left from the previous clear has
  // crossed back (three clk_lnk and three clk_smp synchronizer delays and an
  // edge, about 54 ns at 125 and 137.5 MHz). A link reset that it sees low
  // for four cycles holds the read side in reset, so it need not wait that
  // long. After its own clear it waits until the cleared pointer has crossed
  // before it lets the read side run.
  localparam int HOLD_CYCLES = 12;
  localparam int SETTLE_CYCLES = 4;
  localparam int LINK_LOW_CYCLES = 4;

  logic [WIDTH-1:0] storage [DEPTH];

  logic [ADDR_W:0] wr_binary;
  logic [ADDR_W:0] wr_binary_next;
  logic [ADDR_W:0] wr_gray;
  logic [ADDR_W:0] wr_gray_synced;

  logic [ADDR_W:0] rd_binary;
  logic [ADDR_W:0] rd_binary_next;
  logic [ADDR_W:0] rd_gray;
  logic [ADDR_W:0] rd_gray_synced;

  logic wr_hold;
  logic wr_cleared;
  logic [3:0] wr_wait;
  logic [2:0] wr_link_low;
  logic wr_clear;
  logic wr_hold_meta;
  logic wr_hold_synced;
  logic lnk_released;

  logic rd_request;
  logic rd_cleared;
  logic rd_ran;
  logic rd_stop;
  logic rd_request_synced;
  logic rd_cleared_synced;
  logic rd_ran_synced;

  // Write side clear
  // A clear is needed after a link reset, and after a read side reset that
  // finds words taken since the last clear. The write side lets go only when
  // the read side is seen stopped since the hold began, so with clk_lnk
  // stopped it stays in reset until the clock returns.
  always_ff @(posedge clk_wr or negedge rst_wr_n) begin
    if (!rst_wr_n) begin
      wr_hold <= 1'b1;
      wr_cleared <= 1'b0;
      wr_wait <= '0;
    end else if (!wr_hold) begin
      if (!lnk_released || (rd_request_synced && rd_ran_synced)) begin
        wr_hold <= 1'b1;
        wr_cleared <= 1'b0;
        wr_wait <= '0;
      end
    end else if (!wr_cleared) begin
      if (wr_clear) begin
        wr_cleared <= 1'b1;
        wr_wait <= '0;
      end else if (wr_wait != 4'(HOLD_CYCLES)) begin
        wr_wait <= wr_wait + 1'b1;
      end
    end else if (wr_wait != 4'(SETTLE_CYCLES)) begin
      wr_wait <= wr_wait + 1'b1;
    end else if (lnk_released && !rd_ran_synced) begin
      wr_hold <= 1'b0;
    end
  end

  always_ff @(posedge clk_wr or negedge rst_wr_n) begin
    if (!rst_wr_n) begin
      wr_link_low <= '0;
    end else if (lnk_released) begin
      wr_link_low <= '0;
    end else if (wr_link_low != 3'(LINK_LOW_CYCLES)) begin
      wr_link_low <= wr_link_low + 1'b1;
    end
  end

  assign wr_clear = wr_hold && !wr_cleared && rd_cleared_synced &&
                    (wr_wait == 4'(HOLD_CYCLES) || wr_link_low == 3'(LINK_LOW_CYCLES));
  assign wr_ready = !wr_hold;

  // Write pointer
  // It has no asynchronous reset, because the read side would see a cleared
  // pointer before it stops. It clears only in the handshake above.
  assign wr_binary_next = wr_binary + 1'b1;

  always_ff @(posedge clk_wr) begin
    if (wr_clear) begin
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

  // Read side clear
  // rd_ran says whether the read side has run since it last saw the write
  // side hold. It and the copy of the hold run through the read side's own
  // reset, so a hold seen during a long link reset counts. The request stays
  // up until the read side has seen a hold, so that even a short link reset
  // reaches the write side.
  assign rd_stop = rd_request || wr_hold_synced;

  always_ff @(posedge clk_rd) begin
    wr_hold_meta <= wr_hold;
    wr_hold_synced <= wr_hold_meta;
    if (!rd_stop) begin
      rd_ran <= 1'b1;
    end else if (wr_hold_synced) begin
      rd_ran <= 1'b0;
    end
  end

  always_ff @(posedge clk_rd or negedge rst_rd_n) begin
    if (!rst_rd_n) begin
      rd_request <= 1'b1;
      rd_cleared <= 1'b1;
    end else begin
      if (!rd_ran) begin
        rd_request <= 1'b0;
      end
      rd_cleared <= rd_stop;
    end
  end

  // Read pointer
  assign rd_binary_next = rd_binary + 1'b1;

  always_ff @(posedge clk_rd or negedge rst_rd_n) begin
    if (!rst_rd_n) begin
      rd_binary <= '0;
      rd_gray <= '0;
    end else if (rd_stop) begin
      rd_binary <= '0;
      rd_gray <= '0;
    end else if (rd_en) begin
      rd_binary <= rd_binary_next;
      rd_gray <= rd_binary_next ^ (rd_binary_next >> 1);
    end
  end

  assign rd_data = storage[rd_binary[ADDR_W-1:0]];
  assign rd_empty = rd_stop || rd_gray == wr_gray_synced;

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

  // Handshake synchronizers
  dbf_sync u_sync_lnk_released (
    .clk(clk_wr),
    .rst_n(rst_wr_n),
    .d(rst_rd_port_n),
    .q(lnk_released)
  );

  dbf_sync #(.RESET_VALUE(1'b1)) u_sync_rd_request (
    .clk(clk_wr),
    .rst_n(rst_wr_n),
    .d(rd_request),
    .q(rd_request_synced)
  );

  dbf_sync #(.RESET_VALUE(1'b1)) u_sync_rd_ran (
    .clk(clk_wr),
    .rst_n(rst_wr_n),
    .d(rd_ran),
    .q(rd_ran_synced)
  );

  dbf_sync #(.RESET_VALUE(1'b1)) u_sync_rd_cleared (
    .clk(clk_wr),
    .rst_n(rst_wr_n),
    .d(rd_cleared),
    .q(rd_cleared_synced)
  );

  // Caller protocol
  assert property (@(posedge clk_wr) disable iff (!rst_wr_n) !(wr_en && (wr_full || wr_hold)))
    else $error("dbf_async_fifo: write while full or held");

  assert property (@(posedge clk_rd) disable iff (!rst_rd_n) !(rd_en && rd_empty))
    else $error("dbf_async_fifo: read while empty");

endmodule
