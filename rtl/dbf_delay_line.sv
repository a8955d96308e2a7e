// Coarse delay of one element for the four beams. Port A writes each sample and
// port B reads one beam per cycle at the newest sample minus that beam's delay,
// straight into the beam's sample register. At its switch cycle a beam takes
// the generator's new delay: after a rise by one we drop that sample's strobe,
// and after a fall by one port A restores the skipped sample in an idle cycle.
module dbf_delay_line
  import dbf_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  // Write side
  input  logic [15:0]                    smp_data,
  input  logic                           smp_write,
  input  logic [7:0]                     wr_ptr,

  // Timing
  input  logic                           read_enable,
  input  logic [1:0]                     read_phase,
  input  logic [N_BEAM-1:0]              dint_switch,
  input  logic [N_BEAM-1:0]              beam_on,

  // Integer delay of each beam from the generator
  input  logic [N_BEAM-1:0][DINT_W-1:0]  dint_pending,

  // Beam sample registers
  output logic [N_BEAM-1:0][15:0]        beam_data,
  output logic [N_BEAM-1:0]              beam_valid
);

  logic [N_BEAM-1:0][DINT_W-1:0] dint_active;
  logic [N_BEAM-1:0]             skip;
  logic [1:0]                    switch_beam;
  logic [DINT_W-1:0]             switch_new;
  logic [DINT_W-1:0]             switch_step;
  logic                          step_up;
  logic                          step_down;

  logic [1:0]                    read_beam;
  logic [7:0]                    b_addr;
  logic                          b_enable;
  logic [N_BEAM-1:0]             b_read;
  logic [N_BEAM-1:0]             b_load;
  logic [15:0]                   b_rdata;

  logic [7:0]                    restore_addr;
  logic [N_BEAM-1:0]             restore_read;
  logic [N_BEAM-1:0]             restore_load;
  logic                          a_enable;
  logic [7:0]                    a_addr;
  logic [15:0]                   a_rdata;

  // Delay switch
  // At most one beam switches in a cycle, so one compare serves all four.
  always_comb begin
    switch_beam = 2'd0;
    for (int beam = 0; beam < N_BEAM; beam++) begin
      if (dint_switch[beam]) begin
        switch_beam = 2'(beam);
      end
    end
  end

  assign switch_new = dint_pending[switch_beam];
  assign switch_step = switch_new - dint_active[switch_beam];
  assign step_up = switch_step == 8'h01;
  assign step_down = switch_step == 8'hFF;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dint_active <= {N_BEAM{DR_MIN[23:16]}};
    end else if (|dint_switch) begin
      dint_active[switch_beam] <= switch_new;
    end
  end

  // The strobe of the first sample read with the new delay is dropped on a
  // rise by one, since that sample was already sent.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skip <= '0;
    end else begin
      for (int beam = 0; beam < N_BEAM; beam++) begin
        if (dint_switch[beam]) begin
          skip[beam] <= step_up;
        end else if (b_load[beam]) begin
          skip[beam] <= 1'b0;
        end
      end
    end
  end

  // Restored sample address
  // Beam 0 reads it before the new sample is written, so its base is one
  // sample later than for the other beams.
  always_ff @(posedge clk) begin
    if (|dint_switch) begin
      restore_addr <= wr_ptr + ~switch_new + 8'(dint_switch[0]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restore_read <= '0;
      restore_load <= '0;
    end else begin
      restore_read <= dint_switch & beam_on & {N_BEAM{step_down}};
      restore_load <= restore_read;
    end
  end

  // Port A
  // A write and a restore read never share a cycle in the regular pattern;
  // should a valid arrive off pattern, the write wins.
  assign a_enable = smp_write | (|restore_read);
  assign a_addr = smp_write ? wr_ptr : restore_addr;

  // Port B, beam b reads in cycle 2 + b of the sample
  assign read_beam = read_phase - 2'd2;

  always_ff @(posedge clk) begin
    if (read_enable && beam_on[read_beam]) begin
      b_addr <= wr_ptr - dint_active[read_beam];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_enable <= 1'b0;
      b_read <= '0;
      b_load <= '0;
    end else begin
      b_enable <= read_enable && beam_on[read_beam];
      b_read <= read_enable ? N_BEAM'(1) << read_beam : '0;
      b_load <= b_read;
    end
  end

  dbf_ram_delay u_ram (
    .clk(clk),
    .rst_n(rst_n),
    .a_enable(a_enable),
    .a_write(smp_write),
    .a_addr(a_addr),
    .a_wdata(smp_data),
    .a_rdata(a_rdata),
    .b_enable(b_enable),
    .b_addr(b_addr),
    .b_rdata(b_rdata)
  );

  // Beam sample registers
  for (genvar beam = 0; beam < N_BEAM; beam++) begin : g_beam
    always_ff @(posedge clk) begin
      if (restore_load[beam]) begin
        beam_data[beam] <= a_rdata;
      end else if (b_load[beam] && beam_on[beam]) begin
        beam_data[beam] <= b_rdata;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        beam_valid[beam] <= 1'b0;
      end else if (beam_on[beam]) begin
        beam_valid[beam] <= restore_load[beam] | (b_load[beam] & ~skip[beam]);
      end
    end
  end

endmodule
