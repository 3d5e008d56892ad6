// Configuration copy of the register file against a ctl reset asserted at any instant.
`timescale 1ns/1fs
module config_copy_tb;

  localparam real CORE_PERIOD = 8.695;
  localparam real STEP = 0.25;
  localparam int EDGES = 40;               // core edges recorded after each scenario start

  // CLOCKS
  // ctl_clk is core_clk divided by 2 with rising edges at the same instant.
  logic core_clk = 1'b0;
  logic ctl_clk = 1'b0;

  initial begin
    forever begin
      #(CORE_PERIOD / 2);
      core_clk = 1'b1;
      ctl_clk = ~ctl_clk;
      #(CORE_PERIOD / 2);
      core_clk = 1'b0;
    end
  end

  // RESETS, AS IN THE TOP
  logic core_rst_port_n = 1'b0;
  logic ctl_rst_port_n = 1'b0;
  logic core_rst_n;
  logic ctl_rst_n;

  reset_sync u_core_reset (.clk(core_clk), .rst_n_in(core_rst_port_n), .test_mode(1'b0), .rst_n_out(core_rst_n));
  reset_sync u_ctl_reset (.clk(ctl_clk), .rst_n_in(ctl_rst_port_n), .test_mode(1'b0), .rst_n_out(ctl_rst_n));

  // DEVICE
  logic        axi_awvalid = 1'b0;
  logic        axi_awready;
  logic [11:0] axi_awaddr = '0;
  logic        axi_wvalid = 1'b0;
  logic        axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0]  axi_wstrb = 4'hF;
  logic        axi_bvalid;
  logic        axi_bready = 1'b1;
  logic [1:0]  axi_bresp;
  logic        axi_arvalid = 1'b0;
  logic        axi_arready;
  logic [11:0] axi_araddr = '0;
  logic        axi_rvalid;
  logic        axi_rready = 1'b1;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        irq;

  logic        search_enable;
  logic [3:0]  lane_enable;
  logic [31:0] if_step;
  logic [7:0]  quant_threshold;
  logic [3:0]  quant_mag_shift;
  logic [10:0] snap_length;
  logic [15:0] threshold;
  logic [17:0] frame_period;
  logic [11:0] code_base;
  logic [7:0]  doppler_base;
  logic [15:0] jerk;
  logic [15:0] code_rate;
  logic [15:0] sched_mask;
  logic [31:0] timestamp_start;
  logic        if_step_written;
  logic        quant_written;
  logic        snap_length_written;
  logic        align_restart;
  logic        sat_write_request;
  logic        sat_read_request;
  logic        result_pop;
  logic [10:0] error_clear;
  logic [7:0]  sat_addr;
  logic [63:0] sat_wdata;

  axi_regs dut (
    .ctl_clk, .ctl_rst_n, .core_clk, .core_rst_n,
    .axi_awvalid, .axi_awready, .axi_awaddr, .axi_wvalid, .axi_wready, .axi_wdata, .axi_wstrb,
    .axi_bvalid, .axi_bready, .axi_bresp, .axi_arvalid, .axi_arready, .axi_araddr,
    .axi_rvalid, .axi_rready, .axi_rdata, .axi_rresp, .irq,
    .search_enable, .lane_enable, .if_step, .quant_threshold, .quant_mag_shift, .snap_length,
    .threshold, .frame_period, .code_base, .doppler_base, .jerk, .code_rate, .sched_mask, .timestamp_start,
    .if_step_written, .quant_written, .snap_length_written,
    .align_restart, .sat_write_request, .sat_read_request, .result_pop, .error_clear, .sat_addr, .sat_wdata,
    .lane_active(4'h0), .lane_dead(4'h0), .lane_nomark(4'h0), .aligned(1'b0),
    .st_overflow(4'h0), .st_underflow(4'h0),
    .queue_nonempty(1'b0), .queue_full(1'b0), .queue_overflow(1'b0), .result_count(7'd0), .result_head(64'd0),
    .search_busy(1'b0), .dwell_count(32'd0), .cycle_count(32'd0), .snap_end_word(32'd0),
    .sat_busy(1'b0), .sat_rdata(64'd0),
    .ho_credits(5'd0), .credit_overflow(1'b0), .record_dropped(1'b0),
    .epoch_count(32'd0), .ho_count(32'd0), .timestamp(32'd0)
  );

  // CONFIGURATION VALUES
  // Word order of a configuration: CONTROL, IF_STEP, QUANT, SNAP_LENGTH,
  // THRESHOLD, FRAME_PERIOD, WINDOW, GROWTH, SCHED_MASK, TIMESTAMP_START.
  localparam int WORDS = 10;

  typedef logic [31:0] config_words_t [WORDS];

  localparam logic [11:0] CONFIG_ADDR [WORDS] = '{12'h004, 12'h010, 12'h014, 12'h018, 12'h01C, 12'h020, 12'h024, 12'h028,
                                                  12'h02C, 12'h078};

  // Reset values, and their bitwise complement as the configuration written first
  localparam config_words_t RESET_WORDS = '{32'h0000_00F0, 32'h0000_0000, 32'h0000_0418, 32'h0000_0400,
                                            32'h0000_FFFF, 32'h0000_7FE0, 32'h0000_0000, 32'h0000_0000,
                                            32'h0000_0000, 32'h0000_0000};
  localparam config_words_t OLD_WORDS = '{32'h0000_0001, 32'hFFFF_FFFF, 32'h0000_0BE7, 32'h0000_03FF,
                                          32'h0000_0000, 32'h0003_801F, 32'h00FF_0FFF, 32'hFFFF_FFFF,
                                          32'h0000_FFFF, 32'hFFFF_FFFF};

  localparam int COPY_BITS = 194;

  function automatic logic [COPY_BITS-1:0] pack_words(input config_words_t words);
    return {words[0][0], words[0][7:4], words[1], words[2][7:0], words[2][11:8], words[3][10:0],
            words[4][15:0], words[5][17:0], words[6][11:0], words[6][23:16], words[7][15:0], words[7][31:16],
            words[8][15:0], words[9]};
  endfunction

  logic [COPY_BITS-1:0] copy_now;

  assign copy_now = {search_enable, lane_enable, if_step, quant_threshold, quant_mag_shift, snap_length,
                     threshold, frame_period, code_base, doppler_base, jerk, code_rate, sched_mask,
                     timestamp_start};

  // AXI WRITER
  // Address and data are offered for one ctl_clk cycle, which the idle slave
  // always accepts, so every run writes at the same ctl_clk edge.
  task automatic offer_write(input logic [11:0] address, input logic [31:0] data);
    #1;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    axi_awaddr = address;
    axi_wdata = data;
    @(posedge ctl_clk);
    #1;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
  endtask

  task automatic write_config(input config_words_t words);
    for (int index = 0; index < WORDS; index++) begin
      @(posedge ctl_clk);
      offer_write(CONFIG_ADDR[index], words[index]);
      repeat (3) @(posedge ctl_clk);
    end
  endtask

  // RECORDING
  // The copy is recorded just after each core edge of a run.
  logic [COPY_BITS-1:0] run_edges [EDGES];
  realtime run_start;
  bit recording = 1'b0;

  always @(posedge core_clk) begin
    if (recording) begin
      int index;
      index = $rtoi(($realtime - run_start) / CORE_PERIOD + 0.5);
      #0.01;
      if (index >= 0 && index < EDGES) begin
        run_edges[index] = copy_now;
      end
    end
  end

  // SCENARIOS
  // 0, 1 and 4: a write of WINDOW, IF_STEP or TIMESTAMP_START, 2: the reload
  // after a core reset, 3: the reload after a ctl reset. The swept reset is
  // held long enough for the copy to settle, and the copy is checked while it
  // is still asserted.
  localparam int SCENARIOS = 5;
  localparam string SCENARIO_NAME [SCENARIOS] = '{"write of WINDOW", "write of IF_STEP",
                                                  "reload after core reset", "reload after ctl reset",
                                                  "write of TIMESTAMP_START"};
  localparam int WRITTEN_WORD [SCENARIOS] = '{6, 1, 0, 0, 9};
  localparam config_words_t NEW_WORDS = '{32'h0000_0000, 32'h5A5A_C3C3, 32'h0000_0000, 32'h0000_0000,
                                          32'h0000_0000, 32'h0000_0000, 32'h003C_05A5, 32'h0000_0000,
                                          32'h0000_0000, 32'hA5C3_3C5A};

  int errors = 0;

  task automatic start_clean;
    ctl_rst_port_n = 1'b0;
    core_rst_port_n = 1'b0;
    repeat (6) @(posedge core_clk);
    #1;
    ctl_rst_port_n = 1'b1;
    core_rst_port_n = 1'b1;
    repeat (16) @(posedge core_clk);
    write_config(OLD_WORDS);
    repeat (8) @(posedge ctl_clk);
    if (copy_now !== pack_words(OLD_WORDS)) begin
      $display("ERROR first configuration not copied");
      errors++;
    end
  endtask

  // The reference event of a run: the write, or the release of the core
  // reset or of the first ctl reset.
  real reference_time;
  int scenario_now;

  always @(posedge core_rst_n) begin
    if (recording && scenario_now == 2 && reference_time < 0.0) begin
      reference_time = $realtime - run_start;
    end
  end

  always @(posedge ctl_rst_n) begin
    if (recording && scenario_now == 3 && reference_time < 0.0) begin
      reference_time = $realtime - run_start;
    end
  end

  // Runs a scenario with the ctl reset asserted at reset_time after its
  // start, or not at all when reset_time is negative.
  task automatic run_scenario(input int scenario, input real reset_time, output logic [COPY_BITS-1:0] settled);
    real mark;

    start_clean();
    @(posedge ctl_clk);
    run_start = $realtime;
    scenario_now = scenario;
    reference_time = -1.0;
    recording = 1'b1;
    fork
      begin
        if (reset_time >= 0.0) begin
          #(reset_time);
          ctl_rst_port_n = 1'b0;
        end
      end
      begin
        case (scenario)
          0, 1, 4: begin
            offer_write(CONFIG_ADDR[WRITTEN_WORD[scenario]], NEW_WORDS[WRITTEN_WORD[scenario]]);
            @(posedge ctl_clk);
            reference_time = $realtime - run_start;
          end
          2: begin
            #1;
            core_rst_port_n = 1'b0;
            repeat (8) @(posedge core_clk);
            #1;
            core_rst_port_n = 1'b1;
          end
          default: begin
            #1;
            ctl_rst_port_n = 1'b0;
            repeat (4) @(posedge ctl_clk);
            #1;
            ctl_rst_port_n = 1'b1;
          end
        endcase
      end
    join
    mark = $realtime - run_start;
    if (mark < (EDGES + 1) * CORE_PERIOD) begin
      #((EDGES + 1) * CORE_PERIOD - mark);
    end
    settled = copy_now;
    recording = 1'b0;
    ctl_rst_port_n = 1'b0;
  endtask

  // SWEEP
  logic [COPY_BITS-1:0] previous_edges [EDGES];
  logic [COPY_BITS-1:0] old_copy;
  logic [COPY_BITS-1:0] new_copy;
  logic [COPY_BITS-1:0] settled;
  real event_time;
  real reset_time;
  real previous_time;
  int points;
  int crossed;
  int mixed_edges;
  int mixed_points;
  int total_points = 0;
  int total_mixed_edges = 0;
  int total_mixed_points = 0;

  function automatic logic [COPY_BITS-1:0] expected_new(input int scenario);
    config_words_t words;
    words = OLD_WORDS;
    if (scenario == 0 || scenario == 1 || scenario == 4) begin
      words[WRITTEN_WORD[scenario]] = NEW_WORDS[WRITTEN_WORD[scenario]];
    end
    return scenario == 3 ? pack_words(RESET_WORDS) : pack_words(words);
  endfunction

  initial begin
    for (int scenario = 0; scenario < SCENARIOS; scenario++) begin
      real first;
      real last;

      // Reference run without the swept reset
      run_scenario(scenario, -1.0, settled);
      event_time = reference_time;
      old_copy = scenario == 2 ? pack_words(RESET_WORDS) : pack_words(OLD_WORDS);
      new_copy = expected_new(scenario);
      if (settled !== new_copy) begin
        $display("ERROR %s: copy without the swept reset is %h, expected %h", SCENARIO_NAME[scenario],
                 settled, new_copy);
        errors++;
      end

      // One core cycle before the reference event to seven after it, so the
      // whole copy lies inside.
      first = event_time - CORE_PERIOD;
      last = event_time + 7.0 * CORE_PERIOD;
      points = 0;
      crossed = 0;
      mixed_edges = 0;
      mixed_points = 0;
      for (reset_time = first; reset_time <= last; reset_time += STEP) begin
        run_scenario(scenario, reset_time, settled);
        points++;
        if (settled !== old_copy && settled !== new_copy) begin
          if (mixed_points < 3) begin
            $display("ERROR %s: reset at %.3f ns leaves a mixed copy %h", SCENARIO_NAME[scenario],
                     reset_time - event_time, settled);
          end
          mixed_points++;
        end

        // A copy register that takes different values for a reset just
        // before and just after one core edge can take either value when the
        // reset comes at that edge, each register on its own.
        if (points > 1) begin
          for (int index = 0; index < EDGES; index++) begin
            real edge_time;
            edge_time = index * CORE_PERIOD;
            if (previous_time < edge_time && edge_time < reset_time) begin
              crossed++;
              if (run_edges[index] !== previous_edges[index]) begin
                if (mixed_edges < 3) begin
                  $display("ERROR %s: reset at the edge %.3f ns after the reference event can mix %0d copy bits",
                           SCENARIO_NAME[scenario], edge_time - event_time,
                           $countones(run_edges[index] ^ previous_edges[index]));
                end
                mixed_edges++;
              end
            end
          end
        end
        previous_edges = run_edges;
        previous_time = reset_time;
      end
      $display("%s: %0d reset instants, %0d core edges crossed, %0d edges that can mix the copy, %0d mixed results",
               SCENARIO_NAME[scenario], points, crossed, mixed_edges, mixed_points);
      total_points += points;
      total_mixed_edges += mixed_edges;
      total_mixed_points += mixed_points;
      errors += mixed_edges + mixed_points;
    end

    $display("config_copy_tb: %0d reset instants, %0d edges that can mix the copy, %0d mixed results",
             total_points, total_mixed_edges, total_mixed_points);
    if (errors == 0) begin
      $display("PASS config_copy_tb");
    end else begin
      $display("FAIL config_copy_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL config_copy_tb: timeout");
    $finish;
  end

endmodule
