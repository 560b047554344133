// Register port and crossing testbench

`timescale 1ps / 1ps

module be2_regs_tb;

  localparam logic [7:0] ADDR_ID      = 8'h00;
  localparam logic [7:0] ADDR_CTRL    = 8'h04;
  localparam logic [7:0] ADDR_PICTURE = 8'h08;
  localparam logic [7:0] ADDR_LAMBDA  = 8'h0C;
  localparam logic [7:0] ADDR_COMMIT  = 8'h10;
  localparam logic [7:0] ADDR_STATUS  = 8'h14;
  localparam logic [7:0] ADDR_SOLVES  = 8'h18;

  localparam logic [34:0] RESET_CONFIG = {3'b111, 8'd60, 8'd34, 16'h0100};

  logic        clk = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        cfg_rst_n = 1'b0;
  logic        rst;
  logic        cfg_rst;

  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [7:0]  reg_addr = 8'd0;
  logic [31:0] reg_wdata = 32'd0;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  logic        frame_start = 1'b0;
  logic        frame_bank = 1'b0;
  logic [5:0]  bank_ctrl;
  logic [15:0] bank_width;
  logic [15:0] bank_height;
  logic [31:0] bank_lambda;

  logic        status_valid = 1'b0;
  logic [19:0] status_word = 20'd0;
  logic [31:0] status_solves = 32'd0;

  int errors = 0;
  int cfg_phase = 1234;

  alf_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .rst       (rst)
  );

  alf_reset_sync u_cfg_reset_sync (
    .clk       (cfg_clk),
    .rst_n     (cfg_rst_n),
    .test_mode (1'b0),
    .rst       (cfg_rst)
  );

  alf_regs #(
    .LANES (27)
  ) u_regs (
    .cfg_clk       (cfg_clk),
    .cfg_rst       (cfg_rst),
    .clk           (clk),
    .rst           (rst),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .frame_start   (frame_start),
    .frame_bank    (frame_bank),
    .bank_ctrl     (bank_ctrl),
    .bank_width    (bank_width),
    .bank_height   (bank_height),
    .bank_lambda   (bank_lambda),
    .status_valid  (status_valid),
    .status_word   (status_word),
    .status_solves (status_solves)
  );

  // Run the two clocks asynchronously, the phase of cfg_clk set per run
  int clk_high = 454;
  int clk_low = 455;
  always begin
    #(clk_low) clk = 1'b1;
    #(clk_high) clk = 1'b0;
  end

  initial begin
    void'($value$plusargs("phase=%d", cfg_phase));
    #(cfg_phase);
    forever begin
      #2500 cfg_clk = ~cfg_clk;
    end
  end

  // Step either clock and leave the edge behind
  task automatic cfg_tick(int count = 1);
    repeat (count) begin
      @(posedge cfg_clk);
      #1;
    end
  endtask

  task automatic core_tick(int count = 1);
    repeat (count) begin
      @(posedge clk);
      #1;
    end
  endtask

  function automatic logic [34:0] pending_config();
    return {u_regs.pending_ctrl, u_regs.pending_width, u_regs.pending_height, u_regs.pending_lambda};
  endfunction

  function automatic logic [34:0] bank_config(int bank);
    return {bank_ctrl[3 * bank +: 3], bank_width[8 * bank +: 8], bank_height[8 * bank +: 8], bank_lambda[16 * bank +: 16]};
  endfunction

  function automatic logic [34:0] snapshot_config();
    return {u_regs.snapshot_ctrl, u_regs.snapshot_width, u_regs.snapshot_height, u_regs.snapshot_lambda};
  endfunction

  // Run one register access as the bus does
  task automatic access(logic we, logic [7:0] addr, logic [31:0] wdata, output logic [31:0] rdata);
    int wait_cycles;
    reg_req = 1'b1;
    reg_we = we;
    reg_addr = addr;
    reg_wdata = wdata;
    wait_cycles = 0;
    do begin
      cfg_tick();
      wait_cycles++;
    end while (!reg_ack && wait_cycles < 20);
    if (!reg_ack) begin
      errors++;
      $display("ERROR: no acknowledge for address %h", addr);
    end
    rdata = reg_rdata;
    cfg_tick();
    if (reg_ack) begin
      errors++;
      $display("ERROR: acknowledge longer than one cycle");
    end
    reg_req = 1'b0;
  endtask

  task automatic write_register(logic [7:0] addr, logic [31:0] wdata);
    logic [31:0] unused;
    access(1'b1, addr, wdata, unused);
  endtask

  task automatic read_register(logic [7:0] addr, output logic [31:0] rdata);
    access(1'b0, addr, 32'd0, rdata);
  endtask

  task automatic expect_register(logic [7:0] addr, logic [31:0] value, string what);
    logic [31:0] rdata;
    read_register(addr, rdata);
    if (rdata !== value) begin
      errors++;
      $display("ERROR %s: address %h reads %h, expected %h", what, addr, rdata, value);
    end
  endtask

  // Write a whole staged configuration
  task automatic stage(logic [34:0] config_value);
    write_register(ADDR_CTRL, {29'd0, config_value[34:32]});
    write_register(ADDR_PICTURE, {16'd0, config_value[23:16], config_value[31:24]});
    write_register(ADDR_LAMBDA, {16'd0, config_value[15:0]});
  endtask

  function automatic logic [34:0] random_config();
    return {3'($urandom()), 8'($urandom()), 8'($urandom()), 16'($urandom())};
  endfunction

  // Wait until no transfer and no commit is left
  task automatic wait_idle();
    logic [31:0] rdata;
    int polls;
    polls = 0;
    do begin
      read_register(ADDR_COMMIT, rdata);
      polls++;
    end while (rdata[1:0] != 2'b00 && polls < 50);
    if (rdata[1:0] != 2'b00) begin
      errors++;
      $display("ERROR: commit never finished");
    end
    cfg_tick(2);
  endtask

  // Start a frame on the core side and check the copy into its bank
  task automatic start_frame(int bank, logic [34:0] value, string what);
    logic [34:0] other_bank_value;
    frame_bank = 1'(bank);
    frame_start = 1'b1;
    core_tick();
    frame_start = 1'b0;
    if (bank_config(bank) !== value) begin
      errors++;
      $display("ERROR %s: bank %0d holds %h, expected %h", what, bank, bank_config(bank), value);
    end
    other_bank_value = bank_config(1 - bank);
    core_tick();
    if (bank_config(1 - bank) !== other_bank_value) begin
      errors++;
      $display("ERROR %s: other bank changed", what);
    end
  endtask

  // Publish one status from the core side
  task automatic publish(logic [19:0] word, logic [31:0] solves);
    status_word = word;
    status_solves = solves;
    status_valid = 1'b1;
    core_tick();
    status_valid = 1'b0;
  endtask

  function automatic logic [31:0] solves_of(logic [7:0] frame);
    return {frame, ~frame, frame ^ 8'h5A, frame + 8'd3};
  endfunction

  // Change crossing data only while the far side neither samples nor holds it
  int crossing_checks = 0;
  bit resets_done = 1'b0;
  always @(posedge cfg_clk) begin
    logic [34:0] snapshot_before;
    bit          handshake_up;
    snapshot_before = snapshot_config();
    handshake_up = u_regs.config_req || u_regs.config_ack || u_regs.config_req_core;
    #1;
    if (resets_done && !rst && !cfg_rst && snapshot_config() !== snapshot_before) begin
      crossing_checks++;
      if (handshake_up) begin
        errors++;
        $display("ERROR: configuration snapshot changed during its transfer");
      end
    end
  end

  always @(posedge clk) begin
    logic [51:0] status_before;
    bit          handshake_up;
    status_before = {u_regs.status_snapshot_word, u_regs.status_snapshot_solves};
    handshake_up = u_regs.status_req || u_regs.status_ack || u_regs.status_req_sync;
    #1;
    if (resets_done && !rst && !cfg_rst && {u_regs.status_snapshot_word, u_regs.status_snapshot_solves} !== status_before) begin
      crossing_checks++;
      if (handshake_up) begin
        errors++;
        $display("ERROR: status snapshot changed during its transfer");
      end
    end
  end

  // Keep every port closed while its domain is in reset
  logic cfg_rst_seen = 1'b0;
  always @(posedge cfg_clk) begin
    cfg_rst_seen <= cfg_rst;
    if (cfg_rst_seen && cfg_rst && reg_ack) begin
      errors++;
      $display("ERROR: reg_ack high in configuration reset");
    end
  end

  // Check the spacing of acknowledges
  int ack_gap = 10;
  always @(posedge cfg_clk) begin
    if (reg_ack) begin
      if (ack_gap < 2) begin
        errors++;
        $display("ERROR: acknowledges %0d cycles apart", ack_gap);
      end
      ack_gap <= 1;
    end else begin
      ack_gap <= ack_gap + 1;
    end
  end

  // Reset either domain at the minimum length
  task automatic core_reset(int length = 16);
    rst_n = 1'b0;
    core_tick(length);
    rst_n = 1'b1;
  endtask

  task automatic cfg_reset(int length = 4);
    cfg_rst_n = 1'b0;
    cfg_tick(length);
    cfg_rst_n = 1'b1;
  endtask

  // Reset the configuration domain at each point of a transfer
  task automatic cfg_reset_sweep(string label);
    logic [34:0] config_a;
    logic [34:0] config_b;
    logic [34:0] config_c;
    logic [34:0] outcome;
    bit          expect_snapshot;
    int          ack_cycles;
  $display("be2_regs: configuration reset in each cycle of a transfer, %s", label);
  for (int offset = 0; offset < 12; offset++) begin
    config_a = random_config();
    config_b = random_config();
    stage(config_a);
    write_register(ADDR_COMMIT, 32'h1);
    write_register(ADDR_LAMBDA, {16'd0, config_b[15:0]});
    write_register(ADDR_COMMIT, 32'h1);
    cfg_tick(offset / 2);
    cfg_rst_n = 1'b0;
    @(posedge cfg_rst);
    #1;
    expect_snapshot = u_regs.commit_waiting;
    cfg_tick(3);
    cfg_rst_n = 1'b1;
    cfg_tick(1);
    reg_req = 1'b1;
    reg_we = 1'b0;
    reg_addr = ADDR_CTRL;
    ack_cycles = 0;
    do begin
      cfg_tick();
      ack_cycles++;
    end while (!reg_ack && ack_cycles < 10);
    if (ack_cycles > 4 || reg_rdata !== 32'h7) begin
      errors++;
      $display("ERROR: first request after configuration reset took %0d cycles, read %h", ack_cycles, reg_rdata);
    end
    cfg_tick();
    reg_req = 1'b0;
    core_tick(20);
    outcome = pending_config();
    config_c = {config_a[34:16], config_b[15:0]};
    if (outcome !== (expect_snapshot ? config_a : config_c)) begin
      errors++;
      $display("ERROR: configuration reset at offset %0d left %h in the core, waiting %0d", offset, outcome, expect_snapshot);
    end
    expect_register(ADDR_COMMIT, 32'h0, "COMMIT after configuration reset");
    expect_register(ADDR_PICTURE, 32'h0000_223C, "PICTURE after configuration reset");
    expect_register(ADDR_STATUS, 32'h0, "STATUS after configuration reset");
    start_frame(0, outcome, "core keeps working through a configuration reset");
  end
  endtask

  // Change and commit the staged registers while the request is still up
  task automatic commit_while_requesting();
    logic [34:0] config_a;
    logic [34:0] config_b;
    logic [31:0] rdata;
    $display("be2_regs: writes and commits while the request is up");
    for (int round = 0; round < 4; round++) begin
      config_a = random_config();
      config_b = random_config();
      stage(config_a);
      captured.delete();
      write_register(ADDR_COMMIT, 32'h1);
      write_register(ADDR_LAMBDA, {16'd0, config_b[15:0]});
      write_register(ADDR_COMMIT, 32'h1);
      write_register(ADDR_COMMIT, 32'h1);
      read_register(ADDR_COMMIT, rdata);
      if (rdata[1:0] != 2'b11) begin
        errors++;
        $display("ERROR: COMMIT reads %h while a commit waits", rdata);
      end
      wait_idle();
      if (captured.size() != 2 || captured[0] !== config_a || captured[1] !== {config_a[34:16], config_b[15:0]}) begin
        errors++;
        $display("ERROR: %0d snapshots taken, first %h, expected %h then %h", captured.size(), captured[0], config_a, {config_a[34:16], config_b[15:0]});
      end
    end
  endtask

  logic [31:0] rdata;
  logic [34:0] config_a;
  logic [34:0] config_b;
  logic [34:0] config_c;
  logic [34:0] outcome;
  bit          expect_snapshot;
  bit          either_outcome;
  int          ack_cycles;
  logic [7:0]  frame;
  logic [31:0] status_read;
  logic [31:0] solves_read;
  logic [31:0] status_again;
  int          atomic_pairs;
  int          captures = 0;
  int          waits_seen;

  // Count snapshots taken by the core
  logic [34:0] captured [$];
  always @(posedge clk) begin
    if (!rst && u_regs.core_settled && u_regs.config_armed && u_regs.config_req_core && !u_regs.config_ack) begin
      captures <= captures + 1;
      captured.push_back(snapshot_config());
    end
  end

  initial begin
    $display("be2_regs: cfg_clk phase %0d ps", cfg_phase);

    // Leave both resets from a random state
    fork
      core_reset(16);
      cfg_reset(4);
    join
    core_tick(4);
    cfg_tick(1);
    resets_done = 1'b1;

    $display("be2_regs: reset values and every address");
    expect_register(ADDR_ID, 32'hA1F0_011B, "ID");
    expect_register(ADDR_CTRL, 32'h0000_0007, "CTRL reset");
    expect_register(ADDR_PICTURE, 32'h0000_223C, "PICTURE reset");
    expect_register(ADDR_LAMBDA, 32'h0000_0100, "LAMBDA reset");
    expect_register(ADDR_COMMIT, 32'h0, "COMMIT reset");
    expect_register(ADDR_STATUS, 32'h0, "STATUS reset");
    expect_register(ADDR_SOLVES, 32'h0, "SOLVES reset");
    for (int addr = 8'h1C; addr < 256; addr += 4) begin
      write_register(8'(addr), $urandom());
      expect_register(8'(addr), 32'h0, "unmapped");
    end
    write_register(ADDR_ID, 32'hFFFF_FFFF);
    write_register(ADDR_STATUS, 32'hFFFF_FFFF);
    write_register(ADDR_SOLVES, 32'hFFFF_FFFF);
    expect_register(ADDR_ID, 32'hA1F0_011B, "ID after write");
    expect_register(ADDR_STATUS, 32'h0, "STATUS after write");
    expect_register(ADDR_SOLVES, 32'h0, "SOLVES after write");
    expect_register(ADDR_CTRL, 32'h0000_0007, "CTRL after unmapped writes");
    start_frame(0, RESET_CONFIG, "first frame after reset");
    start_frame(1, RESET_CONFIG, "second frame after reset");

    $display("be2_regs: staged registers keep only their fields");
    write_register(ADDR_CTRL, 32'hFFFF_FFFA);
    write_register(ADDR_PICTURE, 32'hFFFF_1240);
    write_register(ADDR_LAMBDA, 32'hFFFF_ABCD);
    expect_register(ADDR_CTRL, 32'h0000_0002, "CTRL");
    expect_register(ADDR_PICTURE, 32'h0000_1240, "PICTURE");
    expect_register(ADDR_LAMBDA, 32'h0000_ABCD, "LAMBDA");
    core_tick(40);
    if (pending_config() !== RESET_CONFIG) begin
      errors++;
      $display("ERROR: staged write reached the core without a commit");
    end

    $display("be2_regs: commit and frame start");
    for (int round = 0; round < 20; round++) begin
      config_a = random_config();
      stage(config_a);
      write_register(ADDR_COMMIT, 32'h1);
      wait_idle();
      start_frame(round % 2, config_a, "committed configuration");
    end

    $display("be2_regs: back-to-back requests");
    config_a = random_config();
    reg_req = 1'b1;
    reg_we = 1'b1;
    reg_addr = ADDR_LAMBDA;
    reg_wdata = {16'd0, config_a[15:0]};
    do cfg_tick(); while (!reg_ack);
    cfg_tick();
    reg_we = 1'b0;
    reg_addr = ADDR_LAMBDA;
    ack_cycles = 0;
    do begin
      cfg_tick();
      ack_cycles++;
    end while (!reg_ack);
    if (reg_rdata !== {16'd0, config_a[15:0]} || ack_cycles < 1) begin
      errors++;
      $display("ERROR: back-to-back read %h after %0d cycles", reg_rdata, ack_cycles);
    end
    cfg_tick();
    reg_req = 1'b0;

    $display("be2_regs: staged write during a transfer");
    for (int delay = 0; delay < 6; delay++) begin
      config_a = random_config();
      config_b = random_config();
      stage(config_a);
      write_register(ADDR_COMMIT, 32'h1);
      cfg_tick(delay);
      write_register(ADDR_LAMBDA, {16'd0, config_b[15:0]});
      wait_idle();
      start_frame(0, config_a, "snapshot frozen at its commit");
      expect_register(ADDR_LAMBDA, {16'd0, config_b[15:0]}, "staged after transfer");
    end

    $display("be2_regs: commits during a transfer");
    for (int delay = 0; delay < 4; delay++) begin
      config_a = random_config();
      config_b = random_config();
      config_c = random_config();
      stage(config_a);
      write_register(ADDR_COMMIT, 32'h1);
      cfg_tick(delay);
      write_register(ADDR_LAMBDA, {16'd0, config_b[15:0]});
      write_register(ADDR_COMMIT, 32'h1);
      read_register(ADDR_COMMIT, rdata);
      if (rdata[1:0] == 2'b00) begin
        errors++;
        $display("ERROR: COMMIT reads idle right after a commit");
      end
      write_register(ADDR_COMMIT, 32'h1);
      wait_idle();
      outcome = pending_config();
      if (outcome !== {config_a[34:16], config_b[15:0]}) begin
        errors++;
        $display("ERROR: waiting commits sent %h, expected %h", outcome, {config_a[34:16], config_b[15:0]});
      end
    end

    $display("be2_regs: several waiting commits count as one");
    for (int round = 0; round < 4; round++) begin
      config_a = random_config();
      stage(config_a);
      captures = 0;
      waits_seen = 0;
      reg_req = 1'b1;
      reg_we = 1'b1;
      reg_addr = ADDR_COMMIT;
      for (int commit = 0; commit < 3; commit++) begin
        do cfg_tick(); while (!reg_ack);
        if (commit > 0 && u_regs.send_state != u_regs.SEND_IDLE) begin
          waits_seen++;
        end
        cfg_tick();
      end
      reg_req = 1'b0;
      wait_idle();
      if (waits_seen == 2 && captures != 2) begin
        errors++;
        $display("ERROR: two waiting commits gave %0d transfers", captures);
      end
      if (pending_config() !== config_a) begin
        errors++;
        $display("ERROR: waiting commits left %h", pending_config());
      end
    end
    $display("be2_regs: %0d of the commits met a transfer in the last round", waits_seen);

    $display("be2_regs: snapshot arriving with a frame start");
    for (int round = 0; round < 6; round++) begin
      config_a = pending_config();
      config_b = random_config();
      stage(config_b);
      write_register(ADDR_COMMIT, 32'h1);
      core_tick();
      while (!(u_regs.core_settled && u_regs.config_armed && u_regs.config_req_core && !u_regs.config_ack)) begin
        core_tick();
      end
      start_frame(round % 2, config_a, "frame start meeting a snapshot");
      wait_idle();
      start_frame(round % 2, config_b, "next frame after the meeting");
    end

    $display("be2_regs: status publish and read");
    for (int f = 1; f <= 8; f++) begin
      frame = 8'(f);
      publish({12'(f * 37), frame}, solves_of(frame));
      cfg_tick(12);
      expect_register(ADDR_STATUS, {12'd0, 12'(f * 37), frame}, "STATUS");
      expect_register(ADDR_SOLVES, solves_of(frame), "SOLVES");
    end

    $display("be2_regs: read of STATUS in the cycle the status arrives");
    for (int f = 9; f <= 14; f++) begin
      frame = 8'(f);
      status_read = {24'd0, 8'(f - 1)};
      publish({12'd0, frame}, solves_of(frame));
      cfg_tick();
      while (!(u_regs.status_req_sync && !u_regs.status_ack)) begin
        cfg_tick();
      end
      read_register(ADDR_STATUS, rdata);
      if (rdata[7:0] !== 8'(f - 1)) begin
        errors++;
        $display("ERROR: read at arrival returned frame %0d, expected %0d", rdata[7:0], f - 1);
      end
      expect_register(ADDR_STATUS, {24'd0, frame}, "STATUS after arrival");
    end

    $display("be2_regs: STATUS and SOLVES change together");
    atomic_pairs = 0;
    fork
      begin
        for (int f = 15; f < 60; f++) begin
          frame = 8'(f);
          publish({12'd0, frame}, solves_of(frame));
          core_tick($urandom_range(20, 60));
        end
      end
      begin
        for (int reads = 0; reads < 300; reads++) begin
          read_register(ADDR_STATUS, status_read);
          read_register(ADDR_SOLVES, solves_read);
          read_register(ADDR_STATUS, status_again);
          if (status_read[7:0] == status_again[7:0]) begin
            atomic_pairs++;
            if (solves_read !== solves_of(status_read[7:0])) begin
              errors++;
              $display("ERROR: SOLVES %h mixed with frame %0d", solves_read, status_read[7:0]);
            end
          end
        end
      end
    join
    $display("be2_regs: %0d consistent read pairs", atomic_pairs);
    cfg_tick(20);
    expect_register(ADDR_STATUS, {24'd0, 8'd59}, "last STATUS");

    $display("be2_regs: core reset in each cycle of a configuration transfer");
    for (int offset = 0; offset < 48; offset++) begin
      config_a = random_config();
      stage(config_a);
      start_frame(0, pending_config(), "frame other_bank_value core reset");
      write_register(ADDR_COMMIT, 32'h1);
      core_tick(offset);
      rst_n = 1'b0;
      @(posedge rst);
      #1;
      expect_snapshot = u_regs.config_req_core || u_regs.config_ack || (u_regs.send_state == u_regs.SEND_REQUEST);
      either_outcome = !expect_snapshot && (u_regs.send_state == u_regs.SEND_DROP);
      core_tick(15);
      rst_n = 1'b1;
      wait_idle();
      outcome = pending_config();
      if (either_outcome ? (outcome !== config_a && outcome !== RESET_CONFIG) : (outcome !== (expect_snapshot ? config_a : RESET_CONFIG))) begin
        errors++;
        $display("ERROR: core reset at offset %0d left %h, expected %s", offset, outcome, expect_snapshot ? "the snapshot" : "the reset values");
      end
      expect_register(ADDR_LAMBDA, {16'd0, config_a[15:0]}, "staged after core reset");
      expect_register(ADDR_STATUS, {24'd0, 8'd59}, "STATUS after core reset");
      start_frame(1, outcome, "first frame after core reset");
    end

    $display("be2_regs: core reset in each cycle of a status transfer");
    for (int offset = 0; offset < 40; offset++) begin
      frame = 8'(100 + offset);
      publish({12'd0, frame}, solves_of(frame));
      core_tick(offset);
      core_reset(16);
      cfg_tick(20);
      read_register(ADDR_STATUS, status_read);
      read_register(ADDR_SOLVES, solves_read);
      if (solves_read !== solves_of(status_read[7:0])) begin
        errors++;
        $display("ERROR: status torn by a core reset at offset %0d", offset);
      end
      publish({12'd0, 8'd200}, solves_of(8'd200));
      cfg_tick(20);
      expect_register(ADDR_STATUS, {24'd0, 8'd200}, "status after core reset");
    end

    cfg_reset_sweep("fast core clock");
    clk_high = 10000;
    clk_low = 10000;
    cfg_reset_sweep("core clock at 20 ns");
    commit_while_requesting();
    clk_high = 454;
    clk_low = 455;
    core_tick(2);

    $display("be2_regs: configuration reset during a status transfer");
    for (int offset = 0; offset < 12; offset++) begin
      frame = 8'(150 + offset);
      publish({12'd0, frame}, solves_of(frame));
      core_tick(offset);
      cfg_rst_n = 1'b0;
      @(posedge cfg_rst);
      #1;
      expect_snapshot = !u_regs.status_req;
      cfg_tick(3);
      expect_snapshot = expect_snapshot && !u_regs.status_req;
      cfg_rst_n = 1'b1;
      cfg_tick(20);
      read_register(ADDR_STATUS, status_read);
      read_register(ADDR_SOLVES, solves_read);
      if (status_read != 32'd0 && solves_read !== solves_of(status_read[7:0])) begin
        errors++;
        $display("ERROR: status torn by a configuration reset");
      end
      if (!expect_snapshot && status_read != 32'd0) begin
        errors++;
        $display("ERROR: status raised in reset was kept, offset %0d", offset);
      end
      publish({12'd0, 8'd201}, solves_of(8'd201));
      cfg_tick(20);
      expect_register(ADDR_STATUS, {24'd0, 8'd201}, "status after configuration reset");
    end

    $display("be2_regs: both resets over a stale request");
    for (int offset = 0; offset < 16; offset++) begin
      config_a = random_config();
      cfg_tick();
      u_regs.send_state = u_regs.SEND_REQUEST;
      u_regs.config_req = 1'b1;
      {u_regs.snapshot_ctrl, u_regs.snapshot_width, u_regs.snapshot_height, u_regs.snapshot_lambda} = config_a;
      fork
        core_reset(16);
        begin
          #(offset * 700);
          cfg_reset(4);
        end
      join
      cfg_tick(4);
      core_tick(30);
      if (pending_config() !== RESET_CONFIG) begin
        errors++;
        $display("ERROR: stale request at offset %0d reached the core as %h", offset, pending_config());
      end
      expect_register(ADDR_COMMIT, 32'h0, "COMMIT after both resets");
    end

    $display("be2_regs: both resets together in each cycle of a transfer");
    for (int offset = 0; offset < 48; offset++) begin
      config_a = random_config();
      stage(config_a);
      write_register(ADDR_COMMIT, 32'h1);
      publish({12'd0, 8'd77}, solves_of(8'd77));
      core_tick(offset);
      fork
        core_reset(16);
        cfg_reset(4);
      join
      cfg_tick(3);
      expect_register(ADDR_CTRL, 32'h7, "CTRL after both resets");
      expect_register(ADDR_COMMIT, 32'h0, "COMMIT after both resets in a transfer");
      expect_register(ADDR_STATUS, 32'h0, "STATUS after both resets");
      expect_register(ADDR_SOLVES, 32'h0, "SOLVES after both resets");
      config_b = random_config();
      stage(config_b);
      write_register(ADDR_COMMIT, 32'h1);
      wait_idle();
      start_frame(offset % 2, config_b, "commit after both resets");
      publish({12'd0, 8'd78}, solves_of(8'd78));
      cfg_tick(20);
      expect_register(ADDR_STATUS, {24'd0, 8'd78}, "status after both resets");
    end

    $display("be2_regs: %0d changes of crossing data checked", crossing_checks);
    if (errors == 0) begin
      $display("PASS be2_regs phase %0d", cfg_phase);
    end else begin
      $display("FAIL be2_regs phase %0d: %0d errors", cfg_phase, errors);
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #2_000_000_000;
    $display("FAIL be2_regs: timeout");
    $finish;
  end

endmodule
