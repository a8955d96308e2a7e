// APB3 slave for the registers and memory windows, which all live in clk_smp.
// The APB side decodes the address, answers bad addresses at once, and passes
// every other access to clk_smp by a four-phase request and acknowledge with
// address and data held in clk_apb. The clk_smp side captures them, runs the
// register access, the table port or the slice cfg_ handshakes, and raises the
// acknowledge with the read data held until the request falls.
module dbf_apb_regs (
  // APB
  input  logic        clk_apb,
  input  logic        rst_apb_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [15:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Registers
  input  logic        clk_smp,
  input  logic        rst_smp_n,
  output logic [3:0]  ctrl_beam_en,
  output logic        ctrl_track_en,
  output logic        ctrl_bank,
  input  logic        sts_sync_err,
  input  logic        sts_valid_err,
  input  logic        sts_clamp,
  input  logic        sts_fifo_drop,
  input  logic [3:0]  sts_joined,
  input  logic        sts_loaded,
  input  logic        drop_count_inc,

  // Track table port
  output logic        tbl_req,
  output logic        tbl_write,
  output logic [5:0]  tbl_addr,
  output logic [63:0] tbl_wdata,
  input  logic        tbl_ack,
  input  logic [63:0] tbl_rdata,

  // Slice coefficient ports
  output logic [3:0]  cfg_req,
  output logic        cfg_write,
  output logic        cfg_sram,
  output logic [7:0]  cfg_addr,
  output logic        cfg_half,
  output logic [31:0] cfg_wdata,
  input  logic [31:0] cfg_rdata0,
  input  logic [31:0] cfg_rdata1,
  input  logic [31:0] cfg_rdata2,
  input  logic [31:0] cfg_rdata3,
  input  logic [3:0]  cfg_done,
  input  logic [3:0]  cfg_ready,
  output logic [3:0]  wake_req,
  input  logic [3:0]  wake_open
);

  // Cycles that an access waits for clk_smp to leave reset before it ends
  // with an error. Eight clk_apb cycles cover the three clk_smp and three
  // clk_apb cycles that the release takes to reach this side.
  localparam logic [2:0] GRACE_LAST = 3'd7;

  typedef enum logic [1:0] {
    APB_IDLE,
    APB_WAIT,
    APB_REQUEST,
    APB_RESPOND
  } apb_state_t;

  typedef enum logic [2:0] {
    SMP_IDLE,
    SMP_EXECUTE,
    SMP_TABLE,
    SMP_COEF,
    SMP_ACK
  } smp_state_t;

  apb_state_t apb_state;
  logic       fresh;
  logic       req;
  logic       ack_apb;
  logic       ready_apb;
  logic [2:0] grace;

  logic        decode_register;
  logic        decode_table;
  logic        decode_coef;
  logic        decode_broadcast;
  logic        address_valid;
  logic [15:2] held_addr;
  logic        held_write;
  logic [31:0] held_wdata;

  smp_state_t  smp_state;
  logic        req_smp;
  logic        ack;
  logic        smp_ready;
  logic        abandoned;
  logic        capture;
  logic        finish;
  logic [15:2] cap_addr;
  logic        cap_write;
  logic [31:0] cap_wdata;
  logic [31:0] read_data;
  logic [31:0] register_data;
  logic [31:0] table_low;

  logic        execute;
  logic        op_coef;
  logic        op_table;
  logic        op_register;
  logic        table_low_write;
  logic        register_write;
  logic [3:0]  status_flags;
  logic [15:0] drop_count;

  logic        coef_start;
  logic [3:0]  coef_target;
  logic [3:0]  slice_open;
  logic [3:0]  served;
  logic [3:0]  returned;
  logic [31:0] coef_data;

  // Address decode in clk_apb
  assign decode_register = (apb_paddr[15:4] == 12'h000) & (apb_paddr[3:2] != 2'b11);
  assign decode_table = apb_paddr[15:9] == 7'b0001_000;
  assign decode_coef = apb_paddr[15:14] == 2'b01;
  assign decode_broadcast = (apb_paddr[15:12] == 4'h8) & apb_pwrite;
  assign address_valid = (apb_paddr[1:0] == 2'b00)
                       & (decode_register | decode_table | decode_coef | decode_broadcast);

  // Held request contents
  // These have no reset, so an APB reset cannot change them while clk_smp
  // may still be capturing them.
  always_ff @(posedge clk_apb) begin
    if (apb_state == APB_IDLE && apb_psel && (!apb_penable || fresh)) begin
      held_addr <= apb_paddr[15:2];
      held_write <= apb_pwrite;
      held_wdata <= apb_pwdata;
    end
  end

  // First cycle out of reset
  always_ff @(posedge clk_apb or negedge rst_apb_n) begin
    if (!rst_apb_n) begin
      fresh <= 1'b1;
    end else begin
      fresh <= 1'b0;
    end
  end

  // Access control
  always_ff @(posedge clk_apb or negedge rst_apb_n) begin
    if (!rst_apb_n) begin
      apb_state <= APB_IDLE;
      req <= 1'b0;
      grace <= '0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      case (apb_state)
        // An access whose setup cycle fell while the slave was still held in
        // reset is taken up in its access phase
        APB_IDLE: begin
          grace <= '0;
          if (apb_psel && (!apb_penable || fresh)) begin
            if (address_valid) begin
              apb_state <= APB_WAIT;
            end else begin
              apb_pready <= 1'b1;
              apb_pslverr <= 1'b1;
              apb_state <= APB_RESPOND;
            end
          end
        end

        APB_WAIT: begin
          if (ready_apb && !ack_apb) begin
            req <= 1'b1;
            apb_state <= APB_REQUEST;
          end else if (!ready_apb) begin
            grace <= grace + 1'b1;
            if (grace == GRACE_LAST) begin
              apb_pready <= 1'b1;
              apb_pslverr <= 1'b1;
              apb_state <= APB_RESPOND;
            end
          end
        end

        APB_REQUEST: begin
          if (ack_apb) begin
            req <= 1'b0;
            apb_pready <= 1'b1;
            if (!held_write) begin
              apb_prdata <= read_data;
            end
            apb_state <= APB_RESPOND;
          end else if (!ready_apb) begin
            req <= 1'b0;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_state <= APB_RESPOND;
          end
        end

        default: begin
          apb_pready <= 1'b0;
          apb_pslverr <= 1'b0;
          apb_state <= APB_IDLE;
        end
      endcase
    end
  end

  // Handshake synchronizers
  // Both come out of an APB reset at their pessimistic value, so the first
  // request waits until clk_smp is seen ready with its acknowledge low.
  dbf_sync #(
    .RESET_VALUE(1'b1)
  ) u_sync_ack (
    .clk(clk_apb),
    .rst_n(rst_apb_n),
    .d(ack),
    .q(ack_apb)
  );

  dbf_sync #(
    .RESET_VALUE(1'b0)
  ) u_sync_ready (
    .clk(clk_apb),
    .rst_n(rst_apb_n),
    .d(smp_ready),
    .q(ready_apb)
  );

  // Request into clk_smp
  // The request comes out of reset as 1, so a request that was already
  // raised before a clk_smp reset is never served after it.
  dbf_sync #(
    .RESET_VALUE(1'b1)
  ) u_sync_req (
    .clk(clk_smp),
    .rst_n(rst_smp_n),
    .d(req),
    .q(req_smp)
  );

  // Capture
  assign capture = (smp_state == SMP_IDLE) & smp_ready & req_smp;

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      cap_addr <= '0;
      cap_write <= 1'b0;
      cap_wdata <= '0;
    end else if (capture) begin
      cap_addr <= held_addr;
      cap_write <= held_write;
      cap_wdata <= held_wdata;
    end
  end

  // Operation decode
  // The APB side has already refused bad addresses and broadcast reads.
  assign execute = smp_state == SMP_EXECUTE;
  assign op_coef = cap_addr[15] | cap_addr[14];
  assign op_table = ~op_coef & cap_addr[12];
  assign op_register = ~op_coef & ~op_table;
  assign table_low_write = op_table & cap_write & ~cap_addr[2];
  assign register_write = execute & op_register & cap_write;
  assign coef_start = execute & op_coef;
  assign coef_target = cap_addr[15] ? 4'b1111 : 4'b0001 << cap_addr[13:12];

  assign finish = (execute & op_register)
                | (execute & table_low_write)
                | ((smp_state == SMP_TABLE) & tbl_ack)
                | ((smp_state == SMP_COEF) & (wake_req == 4'b0000));

  // Handshake and sequencing
  // A request that falls before its operation is done was abandoned by an
  // APB reset. The operation still completes, but no acknowledge is raised,
  // so a request raised again meanwhile is served as a new one.
  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      smp_state <= SMP_IDLE;
      smp_ready <= 1'b0;
      ack <= 1'b0;
      abandoned <= 1'b0;
      tbl_req <= 1'b0;
    end else begin
      if (!req_smp) begin
        smp_ready <= 1'b1;
      end

      if (smp_state == SMP_IDLE) begin
        abandoned <= 1'b0;
      end else if (!req_smp) begin
        abandoned <= 1'b1;
      end

      case (smp_state)
        SMP_IDLE: begin
          if (capture) begin
            smp_state <= SMP_EXECUTE;
          end
        end

        SMP_EXECUTE: begin
          if (op_coef) begin
            smp_state <= SMP_COEF;
          end else if (op_table && !table_low_write) begin
            tbl_req <= 1'b1;
            smp_state <= SMP_TABLE;
          end
        end

        SMP_TABLE: begin
          if (tbl_ack) begin
            tbl_req <= 1'b0;
          end
        end

        SMP_ACK: begin
          if (!req_smp) begin
            ack <= 1'b0;
            smp_state <= SMP_IDLE;
          end
        end

        default: begin
        end
      endcase

      if (finish) begin
        if (abandoned || !req_smp) begin
          smp_state <= SMP_IDLE;
        end else begin
          ack <= 1'b1;
          smp_state <= SMP_ACK;
        end
      end
    end
  end

  // Read data
  // No reset, so the word cannot change under an APB capture that a clk_smp
  // reset races.
  assign register_data = (cap_addr[3:2] == 2'd0) ? {26'd0, ctrl_bank, ctrl_track_en, ctrl_beam_en}
                       : (cap_addr[3:2] == 2'd1) ? {23'd0, sts_loaded, sts_joined, status_flags}
                       : {16'd0, drop_count};

  always_comb begin
    case (cap_addr[13:12])
      2'd0: coef_data = cfg_rdata0;
      2'd1: coef_data = cfg_rdata1;
      2'd2: coef_data = cfg_rdata2;
      default: coef_data = cfg_rdata3;
    endcase
  end

  assign returned = cfg_req & cfg_done;

  always_ff @(posedge clk_smp) begin
    if (execute && op_register) begin
      read_data <= register_data;
    end else if (smp_state == SMP_TABLE && tbl_ack) begin
      read_data <= cap_addr[2] ? tbl_rdata[63:32] : tbl_rdata[31:0];
    end else if (returned != 4'b0000) begin
      read_data <= coef_data;
    end
  end

  // CTRL
  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      ctrl_beam_en <= '0;
      ctrl_track_en <= 1'b0;
      ctrl_bank <= 1'b0;
    end else if (register_write && cap_addr[3:2] == 2'd0) begin
      ctrl_beam_en <= cap_wdata[3:0];
      ctrl_track_en <= cap_wdata[4];
      ctrl_bank <= cap_wdata[5];
    end
  end

  // STATUS
  // A flag set in the cycle of a clearing write stays set, so no event is lost.
  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      status_flags <= '0;
    end else if (register_write && cap_addr[3:2] == 2'd1) begin
      status_flags <= (status_flags & ~cap_wdata[3:0])
                    | {sts_fifo_drop, sts_clamp, sts_valid_err, sts_sync_err};
    end else begin
      status_flags <= status_flags | {sts_fifo_drop, sts_clamp, sts_valid_err, sts_sync_err};
    end
  end

  // DROP_COUNT
  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      drop_count <= '0;
    end else if (register_write && cap_addr[3:2] == 2'd2) begin
      drop_count <= {15'd0, drop_count_inc};
    end else if (drop_count_inc && drop_count != 16'hFFFF) begin
      drop_count <= drop_count + 1'b1;
    end
  end

  // Track table
  assign tbl_write = cap_write;
  assign tbl_addr = cap_addr[8:3];
  assign tbl_wdata = {cap_wdata, table_low};

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      table_low <= '0;
    end else if (execute && table_low_write) begin
      table_low <= cap_wdata;
    end
  end

  // Slice coefficient ports
  // Each slice goes through wake, request, done and done low on its own, so a
  // broadcast waits for the slowest of the four.
  assign cfg_write = cap_write;
  assign cfg_sram = cap_addr[11];
  assign cfg_addr = cap_addr[10:3];
  assign cfg_half = cap_addr[2];
  assign cfg_wdata = cap_wdata;

  assign slice_open = cfg_ready & (wake_open | ctrl_beam_en) & ~cfg_done;

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      wake_req <= '0;
      cfg_req <= '0;
      served <= '0;
    end else begin
      if (coef_start) begin
        wake_req <= coef_target;
      end else begin
        wake_req <= wake_req & ~(served & ~cfg_done);
      end
      cfg_req <= (cfg_req & ~cfg_done) | (wake_req & ~served & ~cfg_req & slice_open);
      served <= (served & cfg_done) | returned;
    end
  end

endmodule
