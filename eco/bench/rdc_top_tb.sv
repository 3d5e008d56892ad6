`timescale 1ns/1ps

// Reset-domain crossing cases of reacq_top: each reset alone swept over a transfer, with metastability injected.
module rdc_top_tb;

  localparam real CORE_HIGH = 4.347;
  localparam real CORE_LOW = 4.348;
  localparam real PERIOD = CORE_HIGH + CORE_LOW;   // 8.695 ns
  localparam real LANE_HALF = 15.2735;
  localparam real SCAN_HALF = 20.0;
  localparam real EARLY = 0.002;                  // samples are taken this long before each core edge
  localparam real SKEW = 1.0;                     // inputs change this long after a ctl edge
  localparam real CORE_RESET = 123.0;             // 4 lane clock cycles
  localparam real LANE_RESET = 123.0;
  localparam int CTL_RESET_CYCLES = 6;            // core cycles: 3 ctl clock cycles, 52.17 ns
  localparam int RELOAD_CYCLES = 16;              // core cycles from a release to the reload deadline
  localparam int FAILURES_SHOWN = 200;

  // Reset edges are placed this long before a core edge. The first three lie
  // inside the monitor's window.
  localparam real PHASES [6] = '{0.05, 0.25, 0.45, 1.5, 4.35, 7.5};

  // REGISTER MAP
  localparam bit [11:0] CONTROL = 12'h004;
  localparam bit [11:0] STATUS = 12'h008;
  localparam bit [11:0] ERROR = 12'h00C;
  localparam bit [11:0] DWELL_COUNT = 12'h030;
  localparam bit [11:0] CYCLE_COUNT = 12'h034;
  localparam bit [11:0] EPOCH_COUNT = 12'h038;
  localparam bit [11:0] TIMESTAMP = 12'h03C;
  localparam bit [11:0] SAT_ADDR = 12'h040;
  localparam bit [11:0] SAT_WDATA_LO = 12'h044;
  localparam bit [11:0] SAT_WDATA_HI = 12'h048;
  localparam bit [11:0] SAT_CMD = 12'h04C;
  localparam bit [11:0] SAT_RDATA_LO = 12'h050;
  localparam bit [11:0] SAT_RDATA_HI = 12'h054;
  localparam bit [11:0] RESULT_COUNT = 12'h060;
  localparam bit [11:0] RESULT_LO = 12'h064;
  localparam bit [11:0] RESULT_HI = 12'h068;
  localparam bit [11:0] HO_COUNT = 12'h070;
  localparam bit [11:0] SNAP_END = 12'h074;

  // Registers with a core copy, their copied bits and reset values
  localparam int COPIES = 10;
  localparam string COPY_NAME [COPIES] = '{"CONTROL", "IF_STEP", "QUANT", "SNAP_LENGTH", "THRESHOLD",
                                           "FRAME_PERIOD", "WINDOW", "GROWTH", "SCHED_MASK", "TIMESTAMP_START"};
  localparam bit [11:0] COPY_ADDRESS [COPIES] = '{12'h004, 12'h010, 12'h014, 12'h018, 12'h01C,
                                                  12'h020, 12'h024, 12'h028, 12'h02C, 12'h078};
  localparam bit [31:0] COPY_MASK [COPIES] = '{32'h0000_00F1, 32'hFFFF_FFFF, 32'h0000_0FFF, 32'h0000_07FF, 32'h0000_FFFF,
                                               32'h0003_FFFF, 32'h00FF_0FFF, 32'hFFFF_FFFF, 32'h0000_FFFF, 32'hFFFF_FFFF};
  localparam bit [31:0] COPY_RESET [COPIES] = '{32'h0000_00F0, 32'h0, 32'h0000_0418, 32'd1024, 32'h0000_FFFF,
                                                32'd32736, 32'h0, 32'h0, 32'h0, 32'h0};

  // Commands, in the order of the register file's command_seen
  localparam int COMMANDS = 5;
  localparam string COMMAND_NAME [COMMANDS] = '{"align_restart", "sat_write_request", "sat_read_request",
                                                "result_pop", "error_clear"};

  // PINS
  logic          core_clk;
  logic          ctl_clk;
  logic          scan_clk;
  logic          core_rst_n;
  logic          ctl_rst_n;
  logic [3:0]    lane_clk;
  logic [3:0]    lane_rst_n;
  logic [3:0][1:0] lane_i;
  logic [3:0][1:0] lane_q;
  logic [18:0]   scan_out;
  logic          axi_awvalid;
  logic          axi_awready;
  logic [11:0]   axi_awaddr;
  logic          axi_wvalid;
  logic          axi_wready;
  logic [31:0]   axi_wdata;
  logic [3:0]    axi_wstrb;
  logic          axi_bvalid;
  logic [1:0]    axi_bresp;
  logic          axi_arvalid;
  logic          axi_arready;
  logic [11:0]   axi_araddr;
  logic          axi_rvalid;
  logic [31:0]   axi_rdata;
  logic [1:0]    axi_rresp;
  logic          irq;
  logic          aid_ready;
  logic          ho_valid;
  logic [127:0]  ho_data;
  logic          ho_ready;

  reacq_top dut (
    .lane0_clk (lane_clk[0]), .lane0_rst_n (lane_rst_n[0]), .lane0_i (lane_i[0]), .lane0_q (lane_q[0]), .lane0_frame (1'b0),
    .lane1_clk (lane_clk[1]), .lane1_rst_n (lane_rst_n[1]), .lane1_i (lane_i[1]), .lane1_q (lane_q[1]), .lane1_frame (1'b0),
    .lane2_clk (lane_clk[2]), .lane2_rst_n (lane_rst_n[2]), .lane2_i (lane_i[2]), .lane2_q (lane_q[2]), .lane2_frame (1'b0),
    .lane3_clk (lane_clk[3]), .lane3_rst_n (lane_rst_n[3]), .lane3_i (lane_i[3]), .lane3_q (lane_q[3]), .lane3_frame (1'b0),
    .core_clk (core_clk), .ctl_clk (ctl_clk), .scan_clk (scan_clk),
    .core_rst_n (core_rst_n), .ctl_rst_n (ctl_rst_n),
    .test_mode (1'b0), .scan_en (1'b0), .scan_in (19'd0), .scan_out (scan_out),
    .axi_awvalid (axi_awvalid), .axi_awready (axi_awready), .axi_awaddr (axi_awaddr),
    .axi_wvalid (axi_wvalid), .axi_wready (axi_wready), .axi_wdata (axi_wdata), .axi_wstrb (axi_wstrb),
    .axi_bvalid (axi_bvalid), .axi_bready (1'b1), .axi_bresp (axi_bresp),
    .axi_arvalid (axi_arvalid), .axi_arready (axi_arready), .axi_araddr (axi_araddr),
    .axi_rvalid (axi_rvalid), .axi_rready (1'b1), .axi_rdata (axi_rdata), .axi_rresp (axi_rresp),
    .irq (irq),
    .aid_valid (1'b0), .aid_ready (aid_ready), .aid_data (64'd0),
    .ho_valid (ho_valid), .ho_data (ho_data), .ho_credit (1'b0), .ho_ready (ho_ready),
    .trk_epoch (1'b0)
  );

  rdc_monitor monitor ();

  // CLOCKS
  // ctl_clk toggles with every rising core edge, in the same process.
  event before_edge;
  bit next_is_ctl;
  longint core_edges;
  longint ctl_edges;

  initial begin
    core_clk = 1'b0;
    ctl_clk = 1'b0;
    forever begin
      #(CORE_LOW - EARLY);
      next_is_ctl = !ctl_clk;
      -> before_edge;
      #(EARLY);
      core_clk = 1'b1;
      ctl_clk = ~ctl_clk;
      core_edges++;
      if (ctl_clk) ctl_edges++;
      #(CORE_HIGH);
      core_clk = 1'b0;
    end
  end

  initial begin
    scan_clk = 1'b0;
    forever #(SCAN_HALF) scan_clk = ~scan_clk;
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    initial begin
      lane_clk[lane] = 1'b0;
      #($urandom_range(30000) / 1000.0);
      forever #(LANE_HALF) lane_clk[lane] = ~lane_clk[lane];
    end

    always @(posedge lane_clk[lane]) begin
      lane_i[lane] <= #4 2'($urandom);
      lane_q[lane] <= #4 2'($urandom);
    end
  end

  // REPORT
  string case_name;
  int trials;
  int failed_trials;
  int failures;
  bit trial_failed;
  string trial_text;

  int failures_of [string];

  // Each failure names the check that it belongs to, for the count at the end
  function automatic void fail(input string check, input string message);
    failures++;
    failures_of[check]++;
    if (!trial_failed && trials > 0) failed_trials++;
    trial_failed = 1'b1;
    if (failures <= FAILURES_SHOWN) begin
      $display("FAIL %s trial %0d (%s) at %0.3f ns: %s", case_name, trials, trial_text, $realtime, message);
    end
  endfunction

  // PRE-EDGE SAMPLES
  // Every check and handshake uses the values just before a core edge, which
  // are also the values that the edge's flip-flops take in.
  logic s_awready;
  logic s_wready;
  logic s_arready;
  logic s_bvalid;
  logic s_rvalid;
  logic [31:0] s_rdata;

  always @(before_edge) begin
    if (next_is_ctl) begin
      s_awready = axi_awready;
      s_wready = axi_wready;
      s_arready = axi_arready;
      s_bvalid = axi_bvalid;
      s_rvalid = axi_rvalid;
      s_rdata = axi_rdata;
    end
  end

  function automatic bit [31:0] copy_value(input int register);
    case (register)
      0: return {24'd0, `PROBE_lane_enable, 3'd0, `PROBE_search_enable};
      1: return `PROBE_if_step;
      2: return {20'd0, `PROBE_quant_mag_shift, `PROBE_quant_threshold};
      3: return {21'd0, `PROBE_snap_length};
      4: return {16'd0, `PROBE_threshold};
      5: return {14'd0, `PROBE_frame_period};
      6: return {8'd0, `PROBE_doppler_base, 4'd0, `PROBE_code_base};
      7: return {`PROBE_code_rate, `PROBE_jerk};
      8: return {16'd0, `PROBE_sched_mask};
      default: return `PROBE_timestamp_start;
    endcase
  endfunction

  function automatic bit [COMMANDS-1:0] requests();
`ifdef NETLIST
    return {`PROBE_clear_command, `PROBE_pop_command, `PROBE_sat_read_command, `PROBE_sat_write_command,
            `PROBE_align_command} & ~`PROBE_command_seen;
`else
    return {`PROBE_clear_event, `PROBE_result_pop, `PROBE_sat_read_request, `PROBE_sat_write_request,
            `PROBE_align_restart};
`endif
  endfunction

  // AXI MASTER
  // One transfer at a time, with bready and rready held high. The master
  // shares ctl_rst_n, so it drops its valids as the port falls and abandons
  // the transfer at the next ctl edge.
  always @(negedge ctl_rst_n) begin
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
  end

  task automatic ctl_edge();
    @(posedge ctl_clk);
    #(SKEW);
  endtask

  task automatic axi_write(input bit [11:0] address, input bit [31:0] data, input bit [3:0] strobe,
                           output bit completed);
    bit address_done;
    bit data_done;
    completed = 1'b0;
    axi_awaddr = address;
    axi_awvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = strobe;
    axi_wvalid = 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    while (!(address_done && data_done)) begin
      @(posedge ctl_clk);
      if (s_awready && axi_awvalid) address_done = 1'b1;
      if (s_wready && axi_wvalid) data_done = 1'b1;
      #(SKEW);
      if (address_done) axi_awvalid = 1'b0;
      if (data_done) axi_wvalid = 1'b0;
      if (!ctl_rst_n) begin
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        return;
      end
    end
    do begin
      @(posedge ctl_clk);
      #(SKEW);
      if (!ctl_rst_n) return;
    end while (!s_bvalid);
    completed = 1'b1;
  endtask

  task automatic axi_read(input bit [11:0] address, output bit [31:0] data, output bit completed);
    completed = 1'b0;
    axi_araddr = address;
    axi_arvalid = 1'b1;
    do begin
      @(posedge ctl_clk);
      #(SKEW);
      if (!ctl_rst_n) begin
        axi_arvalid = 1'b0;
        return;
      end
    end while (!s_arready);
    axi_arvalid = 1'b0;
    do begin
      @(posedge ctl_clk);
      #(SKEW);
      if (!ctl_rst_n) return;
    end while (!s_rvalid);
    data = s_rdata;
    completed = 1'b1;
  endtask

  // Transfers between trials, with no reset near them
  task automatic write_register(input bit [11:0] address, input bit [31:0] data);
    bit completed;
    axi_write(address, data, 4'hF, completed);
    if (!completed) fail("transfer", $sformatf("write of 0x%03h not completed", address));
  endtask

  task automatic read_register(input bit [11:0] address, output bit [31:0] data);
    bit completed;
    axi_read(address, data, completed);
    if (!completed) fail("transfer", $sformatf("read of 0x%03h not completed", address));
  endtask

  // TRIAL CHECKS
  // A trial is one reset alone, asserted at fall_time for its minimum length.
  bit trial_active;
  bit core_trial;
  real fall_time;
  real rise_time;
  longint ctl_edges_at_fall;
  longint core_edges_at_fall;
  longint core_edges_at_rise;
  bit fell;
  bit rose;
  bit in_effect;
  bit [31:0] old_copy [COPIES];
  bit [31:0] new_copy [COPIES];
  bit [31:0] target_copy [COPIES];
  bit [31:0] held_copy [COPIES];
  bit held_known;
  bit reloaded [COPIES];
  bit [COMMANDS-1:0] issued;
  int acted [COMMANDS];
  bit count_pops;
  int pops_taken;
  int responses_taken;
  int written = -1;                 // the register that a write trial writes
  int kept_new;                     // trials whose copy took the new value
  int kept_old;
  bit reload_trial;
  int reloads_cut;                  // reload trials whose copy kept the value before the reload
  int reloads_done;
  int commands_acted;               // trials whose command reached the core
  int commands_dropped;
  int pops_total;
  bit trial_done;

  task automatic drive_reset(input bit core, input real fall);
    if (fall <= $realtime) $fatal(1, "reset placed in the past at %0.3f ns", fall);
    #(fall - $realtime);
    if (core) core_rst_n = 1'b0;
    else ctl_rst_n = 1'b0;
    ctl_edges_at_fall = ctl_edges;
    core_edges_at_fall = core_edges;
    fell = 1'b1;
    #0.01;
    if (core) begin
      if (aid_ready !== 1'b0 || ho_ready !== 1'b0 || ho_valid !== 1'b0) begin
        fail("ports", $sformatf("aid_ready %b, ho_ready %b, ho_valid %b just after core_rst_n fell", aid_ready, ho_ready, ho_valid));
      end
    end else begin
      if (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0 || irq !== 1'b0) begin
        fail("ports", $sformatf("AXI readies %b%b%b, irq %b just after ctl_rst_n fell", axi_awready, axi_wready, axi_arready, irq));
      end
    end
    #(rise_time - $realtime);
    if (core) core_rst_n = 1'b1;
    else ctl_rst_n = 1'b1;
    core_edges_at_rise = core_edges;
    rose = 1'b1;
  endtask

  // Every core edge sees each copy whole, at one of its allowed values. In a
  // ctl reset a copy may take the transfer's new value until the register
  // file is cleared, and then keeps one value until the reload after the
  // release, which loads the reset values. A core reset clears the copies,
  // and the reload after its release loads the register file.
  always @(before_edge) begin
    if (trial_active) check_edge();
  end

  task automatic check_edge();
    bit [31:0] value;
    bit [COMMANDS-1:0] request;
    bit effect;
    bit released;
    bit ctl_reset_effect;
    longint since_rise;

    released = rose;
    since_rise = rose ? core_edges - core_edges_at_rise : 0;

    // The reset reaches the register file or the core at the second edge of
    // its clock after the port falls, or the third when the first stage
    // resolves late.
    if (fell && !rose && !in_effect) begin
      in_effect = core_trial ? `PROBE_core_reset === 1'b0 : `PROBE_ctl_reset === 1'b0;
      if (!in_effect && (core_trial ? core_edges - core_edges_at_fall : ctl_edges - ctl_edges_at_fall) >= 3) begin
        fail("effect", $sformatf("%s reset not in effect three edges after its port fell", core_trial ? "core" : "ctl"));
        in_effect = 1'b1;
      end
    end
    effect = in_effect;

    // Ports in reset
    if (fell && !rose) begin
      if (core_trial && (aid_ready !== 1'b0 || ho_ready !== 1'b0 || ho_valid !== 1'b0)) begin
        fail("ports", $sformatf("aid_ready %b, ho_ready %b, ho_valid %b while core_rst_n is low", aid_ready, ho_ready, ho_valid));
      end
      if (!core_trial && (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0 || irq !== 1'b0)) begin
        fail("ports", $sformatf("AXI readies %b%b%b, irq %b while ctl_rst_n is low", axi_awready, axi_wready, axi_arready, irq));
      end
    end

    // Copies
    for (int register = 0; register < COPIES; register++) begin
      value = copy_value(register);
      if (!effect) begin
        if (value != old_copy[register] && value != new_copy[register]) begin
          fail("copy", $sformatf("%s copy 0x%08h is neither old 0x%08h nor new 0x%08h", COPY_NAME[register], value,
                                 old_copy[register], new_copy[register]));
        end
      end else if (reloaded[register]) begin
        if (value != target_copy[register]) begin
          fail("reload", $sformatf("%s copy 0x%08h left its reloaded value 0x%08h", COPY_NAME[register], value,
                                   target_copy[register]));
        end
      end else if (released && value == target_copy[register]) begin
        reloaded[register] = 1'b1;
      end else if (core_trial) begin
        if (value != COPY_RESET[register]) begin
          fail("copy", $sformatf("%s copy 0x%08h in core reset, not its reset value 0x%08h", COPY_NAME[register], value,
                                 COPY_RESET[register]));
        end
      end else if (!held_known) begin
        held_copy[register] = value;
        if (register == written && old_copy[register] != new_copy[register]) begin
          if (reload_trial && value == new_copy[register]) reloads_done++;
          else if (reload_trial && value == old_copy[register]) reloads_cut++;
          else if (value == new_copy[register]) kept_new++;
          else if (value == old_copy[register]) kept_old++;
        end
        if (value != old_copy[register] && value != new_copy[register]) begin
          fail("copy", $sformatf("%s copy 0x%08h held in reset is neither old 0x%08h nor new 0x%08h", COPY_NAME[register],
                                 value, old_copy[register], new_copy[register]));
        end
      end else if (value != held_copy[register]) begin
        fail("held", $sformatf("%s copy changed from 0x%08h to 0x%08h during the ctl reset", COPY_NAME[register],
                               held_copy[register], value));
        held_copy[register] = value;
      end
    end
    if (effect) held_known = 1'b1;

    // Reload deadline
    if (released && since_rise >= RELOAD_CYCLES) begin
      for (int register = 0; register < COPIES; register++) begin
        if (copy_value(register) != target_copy[register]) begin
          fail("reload", $sformatf("%s copy 0x%08h, not reloaded with 0x%08h %0d core cycles after the release", COPY_NAME[register],
                                   copy_value(register), target_copy[register], since_rise));
        end
      end
      trial_done = 1'b1;
    end

    // Commands
    request = requests();
    ctl_reset_effect = `PROBE_ctl_reset === 1'b0;
    for (int command = 0; command < COMMANDS; command++) begin
      if (!request[command]) continue;
      acted[command]++;
      if (!issued[command]) fail("command", $sformatf("%s reaches the core with no command given", COMMAND_NAME[command]));
      else if (acted[command] > 1) fail("command", $sformatf("%s reaches the core twice", COMMAND_NAME[command]));
      if (fell && !core_trial && ctl_reset_effect) begin
        fail("command", $sformatf("%s reaches the core after the ctl reset took effect", COMMAND_NAME[command]));
      end
    end

    // Responses that the master took
    if (next_is_ctl && axi_rvalid === 1'b1 && count_pops) pops_taken++;
    if (next_is_ctl && axi_bvalid === 1'b1) responses_taken++;
  endtask

  // TRIALS
  bit [31:0] register_file [COPIES];

  function automatic bit [31:0] random_value(input int register);
    bit [31:0] value;
    value = $urandom & COPY_MASK[register];
    if (register == 0) value[0] = 1'b0;   // search stays off, so the lanes stay idle
    return value;
  endfunction

  task automatic expect_copies(input string when);
    for (int register = 0; register < COPIES; register++) begin
      if (copy_value(register) != (register_file[register] & COPY_MASK[register])) begin
        fail("copy", $sformatf("%s copy 0x%08h differs from its register 0x%08h %s", COPY_NAME[register], copy_value(register),
                               register_file[register] & COPY_MASK[register], when));
      end
    end
  endtask

  // Starts the checks of one trial with a reset of the given kind placed
  // phase ns before the core edge that comes cycles core cycles after the
  // edge at base.
  task automatic start_trial(input bit core, input real base, input int cycles, input real phase,
                             input bit [COMMANDS-1:0] given);
    trials++;
    trial_failed = 1'b0;
    core_trial = core;
    fall_time = base + cycles * PERIOD - phase;
    rise_time = fall_time + (core ? CORE_RESET : CTL_RESET_CYCLES * PERIOD);
    fell = 1'b0;
    rose = 1'b0;
    in_effect = 1'b0;
    held_known = 1'b0;
    reloaded = '{default: 0};
    issued = given;
    acted = '{default: 0};
    pops_taken = 0;
    responses_taken = 0;
    trial_done = 1'b0;
    for (int register = 0; register < COPIES; register++) begin
      old_copy[register] = register_file[register] & COPY_MASK[register];
      new_copy[register] = old_copy[register];
      target_copy[register] = core ? old_copy[register] : COPY_RESET[register];
    end
    if (core) begin
      for (int register = 0; register < COPIES; register++) new_copy[register] = COPY_RESET[register];
    end
    trial_active = 1'b1;
    fork
      drive_reset(core, fall_time);
    join_none
  endtask

  task automatic end_trial();
    wait (trial_done);
    trial_active = 1'b0;
    count_pops = 1'b0;
    written = -1;
    reload_trial = 1'b0;
    if (issued != '0) begin
      if (acted.sum() != 0) commands_acted++;
      else commands_dropped++;
    end
    for (int command = 0; command < COMMANDS; command++) begin
      if (issued[command] && responses_taken > 0 && acted[command] != 1) begin
        fail("command", $sformatf("%s acted %0d times after its write was acknowledged", COMMAND_NAME[command], acted[command]));
      end
    end
    if (!core_trial) begin
      for (int register = 0; register < COPIES; register++) register_file[register] = COPY_RESET[register];
    end
    repeat (2) ctl_edge();
  endtask

  task automatic pulse_reset(input bit core, input real fall, input real rise);
    #(fall - $realtime);
    if (core) core_rst_n = 1'b0;
    else ctl_rst_n = 1'b0;
    #(rise - fall);
    if (core) core_rst_n = 1'b1;
    else ctl_rst_n = 1'b1;
  endtask

  // Results are pushed by holding the queue's push register high, since a
  // real dwell takes over a thousand core cycles. The value held last is low,
  // so that the register keeps low after the release. The push register is a
  // listed source, so the monitor rests while the testbench drives it.
  task automatic fill_queue(input int count);
    @(posedge core_clk);
    #(SKEW);
    monitor.armed = 1'b0;
    force `PROBE_result_push = 1'b1;
    repeat (count) @(posedge core_clk);
    #(SKEW);
    force `PROBE_result_push = 1'b0;
    release `PROBE_result_push;
    monitor.armed = 1'b1;
  endtask

  // The next ctl edge, whose SKEW point the master drives at
  task automatic next_base(output real base);
    ctl_edge();
    base = $realtime - SKEW;
  endtask

  // CASE WRITE
  task automatic run_write_case();
    int order [COPIES];
    real base;
    bit completed;
    bit [31:0] count_before;
    bit [31:0] count_after;
    bit [31:0] value;
    foreach (order[index]) order[index] = index;
    order.shuffle();

    // A write of each register, cut by a ctl reset at every core cycle from its acceptance to the copy's load
    foreach (order[position]) begin
      for (int cycle = 0; cycle <= 6; cycle++) begin
        foreach (PHASES[phase]) begin
          int register;
          bit [31:0] old_value;
          bit [31:0] new_value;
          register = order[position];
          old_value = random_value(register);
          new_value = random_value(register);
          write_register(COPY_ADDRESS[register], old_value);
          register_file[register] = old_value;
          repeat (3) ctl_edge();
          expect_copies("before the trial");
          read_register(RESULT_COUNT, count_before);
          trial_text = $sformatf("write %s 0x%08h over 0x%08h, ctl_rst_n %0.2f ns before core edge %0d of the write",
                                 COPY_NAME[register], new_value, old_value, PHASES[phase], cycle);
          next_base(base);
          start_trial(1'b0, base + 2 * PERIOD, cycle, PHASES[phase], '0);
          new_copy[register] = new_value & COPY_MASK[register];
          written = register;
          axi_write(COPY_ADDRESS[register], new_value, 4'hF, completed);
          end_trial();
          read_register(COPY_ADDRESS[register], value);
          if (value != COPY_RESET[register]) begin
            fail("register", $sformatf("%s reads 0x%08h after the reset, not its reset value", COPY_NAME[register], value));
          end
          expect_copies("after the reload");
          read_register(RESULT_COUNT, count_after);
          if (count_after != count_before) fail("results", $sformatf("RESULT_COUNT %0d became %0d", count_before, count_after));
        end
      end
    end

    // The reload after a release, cut by a second ctl reset at every core cycle
    for (int cycle = 0; cycle <= 10; cycle++) begin
      foreach (PHASES[phase]) begin
        real release_phase;
        real first_fall;
        real first_rise;
        release_phase = PHASES[$urandom_range(5)];
        for (int register = 0; register < COPIES; register++) begin
          register_file[register] = random_value(register);
          write_register(COPY_ADDRESS[register], register_file[register]);
        end
        repeat (3) ctl_edge();
        expect_copies("before the first reset");
        next_base(base);
        first_fall = base + 2 * PERIOD - release_phase;
        first_rise = first_fall + CTL_RESET_CYCLES * PERIOD;
        if (first_rise + release_phase + cycle * PERIOD - PHASES[phase] <= first_rise) continue;
        fork
          pulse_reset(1'b0, first_fall, first_rise);
        join_none
        trial_text = $sformatf("first ctl reset released %0.2f ns before a core edge, second one %0.2f ns before core edge %0d after it",
                               release_phase, PHASES[phase], cycle);
        start_trial(1'b0, first_rise + release_phase, cycle, PHASES[phase], '0);
        for (int register = 0; register < COPIES; register++) new_copy[register] = COPY_RESET[register];
        written = 1;
        reload_trial = 1'b1;
        end_trial();
        expect_copies("after the second reload");
      end
    end
  endtask

  // CASE COMMAND
  localparam int TRANSFERS = 18;
  localparam bit [11:0] TRANSFER_ADDRESS [TRANSFERS] = '{STATUS, ERROR, DWELL_COUNT, CYCLE_COUNT, EPOCH_COUNT,
      TIMESTAMP, SAT_CMD, SAT_RDATA_LO, SAT_RDATA_HI, RESULT_COUNT, RESULT_LO, RESULT_HI, HO_COUNT, SNAP_END,
      CONTROL, SAT_CMD, SAT_CMD, ERROR};
  localparam string TRANSFER_NAME [TRANSFERS] = '{"read STATUS", "read ERROR", "read DWELL_COUNT",
      "read CYCLE_COUNT", "read EPOCH_COUNT", "read TIMESTAMP", "read SAT_CMD", "read SAT_RDATA_LO",
      "read SAT_RDATA_HI", "read RESULT_COUNT", "read RESULT_LO", "read RESULT_HI (pop)", "read HO_COUNT",
      "read SNAP_END", "write CONTROL.align", "write SAT_CMD write", "write SAT_CMD read", "write ERROR clear"};
  localparam int FIRST_WRITE = 14;
  localparam int POP = 11;

  task automatic run_command_case();
    int order [TRANSFERS];
    real base;
    bit completed;
    bit [31:0] count_before;
    bit [31:0] count_after;
    bit [31:0] data;
    bit [COMMANDS-1:0] given;
    foreach (order[index]) order[index] = index;
    order.shuffle();
    foreach (order[position]) begin
      for (int cycle = 0; cycle <= 6; cycle++) begin
        foreach (PHASES[phase]) begin
          int transfer;
          transfer = order[position];
          read_register(RESULT_COUNT, count_before);
          if (count_before < 4) begin
            fill_queue(8);
            read_register(RESULT_COUNT, count_before);
          end
          case (transfer)
            POP: given = 5'b01000;
            FIRST_WRITE: given = 5'b00001;
            FIRST_WRITE + 1: given = 5'b00010;
            FIRST_WRITE + 2: given = 5'b00100;
            FIRST_WRITE + 3: given = 5'b10000;
            default: given = '0;
          endcase
          case (transfer)
            FIRST_WRITE: data = register_file[0] | 32'h100;
            FIRST_WRITE + 1: data = 32'h1;
            FIRST_WRITE + 2: data = 32'h2;
            FIRST_WRITE + 3: data = 32'h7FF;
            default: data = '0;
          endcase
          trial_text = $sformatf("%s with %0d results, ctl_rst_n %0.2f ns before core edge %0d of the transfer",
                                 TRANSFER_NAME[transfer], count_before, PHASES[phase], cycle);
          next_base(base);
          start_trial(1'b0, base + 2 * PERIOD, cycle, PHASES[phase], given);
          count_pops = transfer == POP;
          if (transfer >= FIRST_WRITE) axi_write(TRANSFER_ADDRESS[transfer], data, 4'hF, completed);
          else axi_read(TRANSFER_ADDRESS[transfer], data, completed);
          end_trial();
          pops_total += pops_taken;
          read_register(RESULT_COUNT, count_after);
          if (count_after != count_before - pops_taken) begin
            fail("results", $sformatf("RESULT_COUNT %0d after the reset, expected %0d less %0d popped and taken", count_after,
                                      count_before, pops_taken));
          end
          expect_copies("after the reload");
        end
      end
    end
  endtask

  // CASE CORE
  bit [7:0] satellite_address;
  bit [63:0] satellite_data;

  task automatic write_all_registers();
    for (int register = 0; register < COPIES; register++) begin
      register_file[register] = random_value(register);
      write_register(COPY_ADDRESS[register], register_file[register]);
    end
    satellite_address = 8'($urandom);
    satellite_data = {$urandom, $urandom};
    write_register(SAT_ADDR, satellite_address);
    write_register(SAT_WDATA_LO, satellite_data[31:0]);
    write_register(SAT_WDATA_HI, satellite_data[63:32]);
    repeat (3) ctl_edge();
  endtask

  task automatic expect_register_file();
    bit [31:0] value;
    for (int register = 0; register < COPIES; register++) begin
      read_register(COPY_ADDRESS[register], value);
      if ((value & COPY_MASK[register]) != (register_file[register] & COPY_MASK[register])) begin
        fail("register", $sformatf("%s reads 0x%08h after the core reset, written 0x%08h", COPY_NAME[register], value,
                                   register_file[register]));
      end
    end
    read_register(SAT_ADDR, value);
    if (value != satellite_address) fail("register", $sformatf("SAT_ADDR reads 0x%08h, written 0x%02h", value, satellite_address));
    read_register(SAT_WDATA_LO, value);
    if (value != satellite_data[31:0]) fail("register", $sformatf("SAT_WDATA_LO reads 0x%08h, written 0x%08h", value, satellite_data[31:0]));
    read_register(SAT_WDATA_HI, value);
    if (value != satellite_data[63:32]) fail("register", $sformatf("SAT_WDATA_HI reads 0x%08h, written 0x%08h", value, satellite_data[63:32]));
  endtask

  task automatic run_core_case();
    real base;

    // The assertion at every core cycle of two ctl cycles, so that core_reload
    // rises at each phase of ctl_clk, and the release 15 core cycles later
    for (int cycle = 0; cycle <= 3; cycle++) begin
      foreach (PHASES[phase]) begin
        write_all_registers();
        expect_copies("before the trial");
        trial_text = $sformatf("core_rst_n %0.2f ns before core edge %0d after a ctl edge", PHASES[phase], cycle);
        next_base(base);
        start_trial(1'b1, base, cycle + 2, PHASES[phase], '0);
        end_trial();
        expect_register_file();
        expect_copies("after the reload");
      end
    end

    // A second core reset at every core cycle of the reload after a release
    for (int cycle = 0; cycle <= 10; cycle++) begin
      foreach (PHASES[phase]) begin
        real release_phase;
        real first_fall;
        real first_rise;
        release_phase = PHASES[$urandom_range(5)];
        write_all_registers();
        expect_copies("before the first reset");
        next_base(base);
        first_rise = base + 17 * PERIOD - release_phase;
        first_fall = first_rise - CORE_RESET;
        if (first_rise + release_phase + cycle * PERIOD - PHASES[phase] <= first_rise) continue;
        fork
          pulse_reset(1'b1, first_fall, first_rise);
        join_none
        trial_text = $sformatf("core reset released %0.2f ns before a core edge, second one %0.2f ns before core edge %0d after it",
                               release_phase, PHASES[phase], cycle);
        start_trial(1'b1, first_rise + release_phase, cycle, PHASES[phase], '0);
        end_trial();
        expect_register_file();
        expect_copies("after the second reload");
      end
    end
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 12);
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    axi_awaddr = '0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_araddr = '0;
    trial_active = 1'b0;
    count_pops = 1'b0;
    if (!$value$plusargs("case=%s", case_name)) case_name = "write";

    // RESET AT THE START
    // The design starts from a random state, and its own checks wait until
    // every reset has reached it.
    $assertoff(0, dut);
    core_rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    lane_rst_n = '0;
    fork
      #(CORE_RESET) core_rst_n = 1'b1;
      #(CTL_RESET_CYCLES * PERIOD) ctl_rst_n = 1'b1;
      #(LANE_RESET) lane_rst_n = '1;
    join
    repeat (20) @(posedge core_clk);
    $asserton(0, dut);
    for (int register = 0; register < COPIES; register++) register_file[register] = COPY_RESET[register];
    expect_copies("after the resets at the start");
    monitor.armed = 1'b1;

    case (case_name)
      "write": run_write_case();
      "command": run_command_case();
      "core": run_core_case();
      default: $fatal(1, "unknown case %s", case_name);
    endcase

    repeat (10) ctl_edge();
    $display("FIGURE rdc_top_%s_trials %0d", case_name, trials);
    $display("FIGURE rdc_top_%s_failed_trials %0d", case_name, failed_trials);
    foreach (failures_of[check]) $display("FIGURE rdc_top_%s_failures_%s %0d", case_name, check, failures_of[check]);
    case (case_name)
      "write": begin
        $display("FIGURE rdc_top_write_copies_new %0d", kept_new);
        $display("FIGURE rdc_top_write_copies_old %0d", kept_old);
        $display("FIGURE rdc_top_write_reloads_cut %0d", reloads_cut);
        $display("FIGURE rdc_top_write_reloads_done %0d", reloads_done);
      end
      "command": begin
        $display("FIGURE rdc_top_command_acted %0d", commands_acted);
        $display("FIGURE rdc_top_command_dropped %0d", commands_dropped);
        $display("FIGURE rdc_top_command_pops_taken %0d", pops_total);
      end
      default: begin
      end
    endcase
    if (monitor.async_changes > 0) begin
      $display("FAIL %s: %0d asynchronous changes at listed points", case_name, monitor.async_changes);
      failures++;
    end
    if (failures == 0 && trials > 0) begin
      $display("PASS rdc_top %s: %0d trials, %0d injections", case_name, trials, monitor.injections);
    end else begin
      $display("FAIL rdc_top %s: %0d of %0d trials failed, %0d failures", case_name, failed_trials, trials, failures);
      $fatal(1, "rdc_top %s", case_name);
    end
    $finish;
  end

endmodule
