// Resets and register port

  // Reset state
  int     core_low_edges = 0;
  int     cfg_low_edges = 0;
  bit     core_armed = 1'b0;
  bit     cfg_armed = 1'b0;
  bit     core_abort = 1'b0;
  int     core_resets = 0;
  int     cfg_resets = 0;
  longint core_release_cycle = 0;
  longint cfg_release_cycle = 0;
  int     ready_rise_worst = 0;

  // Staged registers as the bench expects them
  logic [31:0] shadow_ctrl = ResetCtrl;
  logic [31:0] shadow_picture = ResetPicture;
  logic [31:0] shadow_lambda = ResetLambda;
  int          lanes = 0;

  // Register port bookkeeping
  bit     reg_lock = 1'b0;
  int     reg_last_wait = 0;
  bit     reg_last_acked = 1'b0;
  longint commit_ack_cycle = -1;
  int     commit_acks = 0;
  logic   reg_req_seen = 1'b0;
  logic   reg_ack_seen = 1'b0;

  // Last STATUS and SOLVES values that the bench has read
  bit          status_known = 1'b0;
  logic [31:0] last_status = '0;
  logic [31:0] last_solves = '0;

  function automatic bit unused_addr(logic [7:0] addr);
    return addr > AddrSolves;
  endfunction

  // Check that no port of a domain in reset offers or accepts a transfer.
  // The domain is reset on the third edge that samples its reset input low,
  // or on the first in test mode, so the check starts at that edge.
  always @(posedge clk) begin
    if (!rst_n) begin
      if (core_low_edges >= reset_edge_index()) begin
        if (smp_ready) begin
          fail("smp_ready high during core reset");
        end
        if (sti_tready) begin
          fail("sti_tready high during core reset");
        end
        if (sto_tvalid) begin
          fail("sto_tvalid high during core reset");
        end
        if (flt_valid) begin
          fail("flt_valid high during core reset");
        end
      end
      core_low_edges <= core_low_edges + 1;
    end else begin
      core_low_edges <= 0;
    end
  end

  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      if (cfg_low_edges >= reset_edge_index() && reg_ack) begin
        fail("reg_ack high during configuration reset");
      end
      cfg_low_edges <= cfg_low_edges + 1;
    end else begin
      cfg_low_edges <= 0;
    end
  end

  // Reset edge checks. A domain is reset on the third edge that samples its
  // reset input low, or on the first in test mode. An armed flag records that
  // the edges before made a transfer due on that edge, so that a sweep cannot
  // pass without meeting one.
  bit     edge_watch = 1'b0;
  bit     edge_reg_armed = 1'b0;
  bit     edge_sti_armed = 1'b0;
  bit     edge_flt_armed = 1'b0;
  int     edge_ack_edge = -1;
  int     edge_sti_beats = 0;
  longint edge_sti_cycle = -1000;
  int     edge_sti_valid_run = 0;
  int     edge_flt_beats = 0;
  int     edge_flt_beats_before = 0;
  logic   edge_flt_valid_before = 1'b0;
  logic   edge_flt_ready_before = 1'b0;

  function automatic int reset_edge_index();
    return test_mode ? 0 : 2;
  endfunction

  always @(posedge clk) begin
    if (edge_watch) begin
      // A one-group frame sends its first five beats without a gap, and the
      // pass raises sti_tready every third cycle while sti_tvalid stays high
      if (!rst_n && core_low_edges == reset_edge_index()) begin
        if (flt_ready && edge_flt_valid_before && (!edge_flt_ready_before || edge_flt_beats_before < 4)) begin
          edge_flt_armed = 1'b1;
        end
        if (sti_tvalid && edge_sti_valid_run >= 2 && cycle - edge_sti_cycle == 3 && edge_sti_beats < 18) begin
          edge_sti_armed = 1'b1;
        end
      end
      if (!rst_n && core_low_edges >= reset_edge_index()) begin
        if (flt_valid) begin
          fail($sformatf("flt_valid high on clk edge %0d of a core reset, flt_ready %0b", core_low_edges + 1,
                         flt_ready));
        end
        if (sti_tready) begin
          fail($sformatf("sti_tready high on clk edge %0d of a core reset, sti_tvalid %0b", core_low_edges + 1,
                         sti_tvalid));
        end
        if (smp_ready) begin
          fail($sformatf("smp_ready high on clk edge %0d of a core reset", core_low_edges + 1));
        end
        if (sto_tvalid) begin
          fail($sformatf("sto_tvalid high on clk edge %0d of a core reset", core_low_edges + 1));
        end
      end

      // Track the handshakes
      edge_flt_valid_before = flt_valid;
      edge_flt_ready_before = flt_ready;
      edge_flt_beats_before = edge_flt_beats;
      if (flt_valid && flt_ready) begin
        edge_flt_beats++;
      end
      if (sti_tvalid && sti_tready) begin
        edge_sti_beats++;
        edge_sti_cycle = cycle;
      end
      edge_sti_valid_run = sti_tvalid ? edge_sti_valid_run + 1 : 0;
    end
  end

  // Check reg_ack from the configuration reset edge on, and note the reset
  // edge of each acknowledge (-1 outside a reset)
  always @(posedge cfg_clk) begin
    if (edge_watch) begin
      if (!cfg_rst_n && cfg_low_edges == reset_edge_index() && reg_req_seen && !reg_ack_seen) begin
        edge_reg_armed = 1'b1;
      end
      if (reg_ack) begin
        edge_ack_edge = cfg_rst_n ? -1 : cfg_low_edges;
      end
      if (!cfg_rst_n && cfg_low_edges >= reset_edge_index() && reg_ack) begin
        fail($sformatf("reg_ack high on cfg_clk edge %0d of a configuration reset, reg_req %0b", cfg_low_edges + 1,
                       reg_req));
      end
    end
  end

  // Check the acknowledge rules of the register port
  always @(posedge cfg_clk) begin
    if (cfg_armed && cfg_rst_n && cfg_low_edges == 0) begin
      if (reg_ack && reg_ack_seen) begin
        fail("reg_ack high for more than one cycle");
      end
      if (reg_ack && !(reg_req && reg_req_seen)) begin
        fail("reg_ack without a request seen in the cycle before");
      end
    end
    reg_req_seen <= reg_req;
    reg_ack_seen <= reg_ack;
  end

  // Measure smp_ready after a core reset and fail past 8 cycles
  task automatic check_ready_after_reset();
    longint released = core_release_cycle;
    int edges = 0;
    while (edges < 9) begin
      @(posedge clk);
      edges++;
      if (!rst_n || core_release_cycle != released) begin
        return;
      end
      if (smp_ready) begin
        if (edges > ready_rise_worst) begin
          ready_rise_worst = edges;
        end
        return;
      end
    end
    fail("smp_ready did not rise within 8 clk cycles of the core reset");
  endtask

  // Forget every frame in flight, as the core does
  function automatic void core_clear_state();
    streams_clear();
  endfunction

  // Core reset of a given length in clk cycles, released at a falling edge.
  // With now set, the caller stands on a falling edge and the reset falls
  // at once.
  task automatic core_reset(int length, bit now = 1'b0);
    if (!now) begin
      @(negedge clk);
    end
    rst_n = 1'b0;
    core_abort = 1'b1;
    core_resets++;
    repeat (length) @(negedge clk);
    core_clear_state();
    rst_n = 1'b1;
    core_abort = 1'b0;
    core_armed = 1'b1;
    core_release_cycle = cycle;
    fork
      check_ready_after_reset();
    join_none
  endtask

  // Configuration reset of a given length in cfg_clk cycles. With now set,
  // the reset falls at once, and the caller must stand clear of a rising
  // edge of cfg_clk.
  task automatic cfg_reset(int length, bit now = 1'b0);
    if (!now) begin
      @(negedge cfg_clk);
    end
    cfg_rst_n = 1'b0;
    cfg_resets++;
    repeat (length) @(negedge cfg_clk);
    shadow_ctrl = ResetCtrl;
    shadow_picture = ResetPicture;
    shadow_lambda = ResetLambda;
    last_status = '0;
    last_solves = '0;
    status_known = 1'b1;
    cfg_rst_n = 1'b1;
    cfg_armed = 1'b1;
    cfg_release_cycle = cfg_cycle;
  endtask

  task automatic both_resets(int core_length, int cfg_length);
    fork
      core_reset(core_length);
      cfg_reset(cfg_length);
    join
  endtask

  task automatic reg_acquire();
    while (reg_lock) begin
      @(posedge cfg_clk);
    end
    reg_lock = 1'b1;
  endtask

  task automatic reg_release();
    reg_lock = 1'b0;
  endtask

  // Check read data and track writes of an acknowledged access
  function automatic void reg_score(bit we, logic [7:0] addr, logic [31:0] wdata, logic [31:0] rdata);
    if (we) begin
      case (addr)
        AddrCtrl:    shadow_ctrl = wdata;
        AddrPicture: shadow_picture = wdata;
        AddrLambda:  shadow_lambda = wdata;
        AddrCommit: begin
          commit_acks++;
          commit_ack_cycle = cycle;
        end
        default: ;
      endcase
      return;
    end
    case (addr)
      AddrId: begin
        if (rdata[31:8] != 24'hA1F0_01) begin
          fail($sformatf("ID reads %08h, expected A1F001 in bits 31:8", rdata));
        end
        if (rdata[7:0] != 8'd27 && rdata[7:0] != 8'd18) begin
          fail($sformatf("ID lane count %0d is neither 27 nor 18", rdata[7:0]));
        end
      end
      AddrCtrl: begin
        if (rdata[2:0] != shadow_ctrl[2:0]) begin
          fail($sformatf("CTRL reads %08h, expected %0h in bits 2:0", rdata, shadow_ctrl[2:0]));
        end
      end
      AddrPicture: begin
        if (rdata[15:0] != shadow_picture[15:0]) begin
          fail($sformatf("PICTURE reads %08h, expected %04h in bits 15:0", rdata, shadow_picture[15:0]));
        end
      end
      AddrLambda: begin
        if (rdata[15:0] != shadow_lambda[15:0]) begin
          fail($sformatf("LAMBDA reads %08h, expected %04h in bits 15:0", rdata, shadow_lambda[15:0]));
        end
      end
      default: begin
        if (unused_addr(addr) && rdata != '0) begin
          fail($sformatf("unused address %02h reads %08h", addr, rdata));
        end
      end
    endcase
  endfunction

  // The bench drives both ports on falling edges. A task that resumes on a
  // rising edge can reach the design in that same edge under Verilator, so
  // driving there would race the design's flip-flops.
  task automatic clk_align();
    if ($realtime != clk_fall_time) begin
      @(negedge clk);
    end
  endtask

  task automatic cfg_align();
    if ($realtime != cfg_fall_time) begin
      @(negedge cfg_clk);
    end
  endtask

  // Run one access from a cfg_clk falling edge and return at the falling
  // edge after the acknowledge; with keep set the request stays high so
  // that the next access follows without an idle cycle
  task automatic reg_access(input bit we, input logic [7:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, input bit keep = 1'b0, input int limit = 24);
    int waited = 0;
    cfg_align();
    reg_req = 1'b1;
    reg_we = we;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_last_acked = 1'b0;
    rdata = '0;
    forever begin
      @(posedge cfg_clk);
      waited++;
      if (reg_ack && cfg_rst_n) begin
        rdata = reg_rdata;
        reg_last_acked = 1'b1;
        reg_score(we, addr, wdata, rdata);
        break;
      end
      if (waited >= limit) begin
        fail($sformatf("no reg_ack within %0d cfg_clk cycles (%s %02h)", limit, we ? "write" : "read", addr));
        break;
      end
    end
    reg_last_wait = waited;
    @(negedge cfg_clk);
    if (!keep) begin
      reg_req = 1'b0;
    end
  endtask

  task automatic reg_write(logic [7:0] addr, logic [31:0] data);
    logic [31:0] unused;
    reg_acquire();
    reg_access(1'b1, addr, data, unused);
    reg_release();
  endtask

  task automatic reg_read(input logic [7:0] addr, output logic [31:0] data);
    reg_acquire();
    reg_access(1'b0, addr, '0, data);
    reg_release();
  endtask

  // Wait until COMMIT shows no transfer and no waiting commit
  task automatic wait_commit_idle(output int polls);
    logic [31:0] value;
    polls = 0;
    do begin
      reg_read(AddrCommit, value);
      polls++;
      if (value[1] && !value[0]) begin
        fail($sformatf("COMMIT reads %08h, a waiting commit with no transfer", value));
      end
      if (polls > 200) begin
        fail("COMMIT stays busy");
        return;
      end
    end while (value[1:0] != 2'b00);
  endtask

  task automatic write_config(logic [31:0] ctrl, logic [31:0] picture, logic [31:0] lambda);
    reg_write(AddrCtrl, ctrl);
    reg_write(AddrPicture, picture);
    reg_write(AddrLambda, lambda);
  endtask

  task automatic commit_config(logic [31:0] ctrl, logic [31:0] picture, logic [31:0] lambda);
    int polls;
    write_config(ctrl, picture, lambda);
    reg_write(AddrCommit, 32'h1);
    wait_commit_idle(polls);
  endtask
