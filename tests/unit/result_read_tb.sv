// Unit testbench of result reads over AXI against a push into an empty queue, one push cycle at a time.
`timescale 1ns/1ps
module result_read_tb;

  localparam real CORE_PERIOD = 8.695;
  localparam bit [11:0] RESULT_COUNT = 12'h060;
  localparam bit [11:0] RESULT_LO = 12'h064;
  localparam bit [11:0] RESULT_HI = 12'h068;
  localparam int WINDOW = 6;

  logic        ctl_clk = 1'b0;
  logic        core_clk = 1'b0;
  logic        ctl_rst_n = 1'b0;
  logic        core_rst_n = 1'b0;

  logic        axi_awvalid = 1'b0;
  logic        axi_awready;
  logic [11:0] axi_awaddr = '0;
  logic        axi_wvalid = 1'b0;
  logic        axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0]  axi_wstrb = '0;
  logic        axi_bvalid;
  logic        axi_bready = 1'b0;
  logic [1:0]  axi_bresp;
  logic        axi_arvalid = 1'b0;
  logic        axi_arready;
  logic [11:0] axi_araddr = '0;
  logic        axi_rvalid;
  logic        axi_rready = 1'b0;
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

  logic [3:0]  lane_active = 4'hF;
  logic [3:0]  lane_dead = '0;
  logic [3:0]  lane_nomark = '0;
  logic        aligned = 1'b1;
  logic [3:0]  st_overflow = '0;
  logic [3:0]  st_underflow = '0;
  logic        queue_nonempty;
  logic        queue_full;
  logic        queue_overflow;
  logic        head_valid;   // a port of both units from release 1.5 on
  logic [6:0]  result_count;
  logic [63:0] result_head;
  logic        search_busy = 1'b0;
  logic [31:0] dwell_count = '0;
  logic [31:0] cycle_count = '0;
  logic [31:0] snap_end_word = '0;
  logic        sat_busy = 1'b0;
  logic [63:0] sat_rdata = '0;
  logic [4:0]  ho_credits = '0;
  logic        credit_overflow = 1'b0;
  logic        record_dropped = 1'b0;
  logic [31:0] epoch_count = '0;
  logic [31:0] ho_count = '0;
  logic [31:0] timestamp = '0;

  logic        rq_push = 1'b0;
  logic [63:0] rq_data = '0;
  logic        ram_enable;
  logic        ram_write;
  logic [5:0]  ram_addr;
  logic [63:0] ram_wdata;
  logic [63:0] ram_rdata;

  axi_regs u_axi_regs (.*);

  result_queue u_results (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .*
  );

  sram_1p_64x64 u_result_ram (
    .clk    (core_clk),
    .enable (ram_enable),
    .write  (ram_write),
    .addr   (ram_addr),
    .wdata  (ram_wdata),
    .rdata  (ram_rdata)
  );

  // CLOCKS
  // ctl_clk is core_clk divided by 2, edge-aligned as at the top ports. The
  // core edges are counted, and ctl_clk rises at the odd ones.
  longint edge_count = 0;

  initial begin
    forever begin
      #(CORE_PERIOD / 2.0);
      edge_count++;
      core_clk = 1'b1;
      ctl_clk = ~ctl_clk;
      #(CORE_PERIOD / 2.0);
      core_clk = 1'b0;
    end
  end

  // CASE AND VERDICT
  string case_name = "ordered";
  int    failed_checks = 0;
  int    failures[string];

  function automatic void fail(input string check_name, input int offset, input string detail);
    if (!failures.exists(check_name)) begin
      failures[check_name] = 0;
      failed_checks++;
      $display("FAIL %s %s offset %0d at cycle %0d: %s", case_name, check_name, offset, edge_count, detail);
    end
    failures[check_name]++;
  endfunction

  // AXI READS
  // The data edge of a read is the ctl edge at which the register file
  // registers its data and raises axi_rvalid.
  longint data_edge = -1;
  logic   rvalid_before = 1'b0;

  always @(negedge core_clk) begin
    if (axi_rvalid && !rvalid_before) begin
      data_edge = edge_count;
    end
    rvalid_before = axi_rvalid;
  end

  // just before the next ctl_clk edge
  task automatic ctl_sample();
    do begin
      @(negedge core_clk);
    end while (ctl_clk);
  endtask

  task automatic ctl_drive();
    @(posedge ctl_clk);
    #1;
  endtask

  // Starts in the ctl cycle in which it is called, and ends just after the
  // ctl edge that takes the data.
  task automatic axi_read(input bit [11:0] address, output bit [31:0] data, output longint edge_seen);
    bit accepted;
    axi_araddr = address;
    axi_arvalid = 1'b1;
    axi_rready = 1'b1;
    do begin
      ctl_sample();
      accepted = axi_arready;
      ctl_drive();
    end while (!accepted);
    axi_arvalid = 1'b0;
    while (1) begin
      ctl_sample();
      if (axi_rvalid) begin
        break;
      end
      ctl_drive();
    end
    data = axi_rdata;
    edge_seen = data_edge;
    ctl_drive();
    axi_rready = 1'b0;
  endtask

  // PUSHES
  // A push in cycle P is high from core edge P to edge P + 1, as from the
  // peak selection's register.
  task automatic push_in(input longint at_edge, input logic [63:0] record);
    while (edge_count < at_edge) begin
      @(posedge core_clk);
    end
    #1;
    rq_push = 1'b1;
    rq_data = record;
    @(posedge core_clk);
    #1;
    rq_push = 1'b0;
  endtask

  task automatic wait_edge(input longint at_edge);
    while (edge_count < at_edge) begin
      @(posedge core_clk);
    end
    #1;
  endtask

  // SEQUENCES
  // lo_hi: RESULT_LO then RESULT_HI, a poll without the count
  // hi: RESULT_HI alone
  // lo: RESULT_LO alone
  // ordered: RESULT_COUNT until it is not 0, then RESULT_LO and RESULT_HI
  typedef struct {
    bit [31:0] low;
    bit [31:0] high;
    longint    low_edge;
    longint    high_edge;
    longint    first_edge;
    bit        low_read;
    bit        high_read;
    int        count_reads;
  } outcome_t;

  task automatic run_sequence(input string order, output outcome_t outcome);
    bit [31:0] value;
    longint    edge_seen;
    outcome = '{default: 0};
    outcome.first_edge = -1;
    if (order == "ordered") begin
      do begin
        axi_read(RESULT_COUNT, value, edge_seen);
        if (outcome.first_edge < 0) begin
          outcome.first_edge = edge_seen;
        end
        outcome.count_reads++;
      end while (value == 0 && outcome.count_reads < 20);
    end
    if (order != "hi") begin
      axi_read(RESULT_LO, outcome.low, outcome.low_edge);
      outcome.low_read = 1'b1;
      if (outcome.first_edge < 0) begin
        outcome.first_edge = outcome.low_edge;
      end
    end
    if (order != "lo") begin
      axi_read(RESULT_HI, outcome.high, outcome.high_edge);
      outcome.high_read = 1'b1;
      if (outcome.first_edge < 0) begin
        outcome.first_edge = outcome.high_edge;
      end
    end
  endtask

  task automatic read_count(output bit [31:0] count);
    longint edge_seen;
    wait_edge(edge_count + 20);
    axi_read(RESULT_COUNT, count, edge_seen);
  endtask

  // CALIBRATION
  // Each sequence is run once on the empty queue from an odd edge S, and its
  // data edges, seen from S, are then the same in every trial.
  longint low_delay;
  longint high_delay;
  longint first_delay;

  function automatic longint next_start(input longint after);
    return after + 20 + ((after + 21) % 2);
  endfunction

  task automatic calibrate(input string order);
    outcome_t outcome;
    longint start;
    start = next_start(edge_count);
    wait_edge(start);
    run_sequence(order, outcome);
    low_delay = outcome.low_edge - start;
    high_delay = outcome.high_edge - start;
    first_delay = outcome.first_edge - start;
    if (order == "ordered") begin
      $display("%s: first RESULT_COUNT data edge at S + %0d", order, first_delay);
    end else begin
      $display("%s: data edges at S + %0d (RESULT_LO) and S + %0d (RESULT_HI)", order, outcome.low_read ? low_delay : -1,
               outcome.high_read ? high_delay : -1);
    end
  endtask

  // TRIALS
  // Each trial pushes one record into the empty queue in the core cycle
  // offset from a data edge, runs the sequence, and reads RESULT_COUNT.
  int trials = 0;
  int lost = 0;
  int halves = 0;

  function automatic string half_text(input bit [31:0] seen, input bit [31:0] expected);
    if (seen == expected) begin
      return "record";
    end else if (seen == 0) begin
      return "0";
    end
    return $sformatf("0x%08h", seen);
  endfunction

  task automatic trial(input string order, input longint offset, input longint reference_delay);
    outcome_t    outcome;
    logic [63:0] record;
    longint      start;
    longint      push_edge;
    bit [31:0]   count;
    bit          high_taken;
    string       line;

    trials++;
    record = {16'hC000 | 16'(trials), 16'h5A5A, 16'h3C3C, 16'h0100 | 16'(trials)};
    start = next_start(edge_count);
    push_edge = start + reference_delay + offset;
    fork
      push_in(push_edge, record);
      begin
        wait_edge(start);
        run_sequence(order, outcome);
      end
    join
    read_count(count);

    if ((outcome.first_edge - start) != first_delay) begin
      fail("bench_timing", int'(offset), $sformatf("first data edge at S + %0d, calibrated S + %0d", outcome.first_edge - start, first_delay));
    end

    high_taken = outcome.high_read && (outcome.high == record[63:32]);
    line = $sformatf("%s push %0d from the first data edge", order, push_edge - outcome.first_edge);
    if (outcome.low_read) begin
      line = {line, $sformatf(", %0d from RESULT_LO's", push_edge - outcome.low_edge)};
    end
    if (outcome.high_read) begin
      line = {line, $sformatf(", %0d from RESULT_HI's", push_edge - outcome.high_edge)};
    end
    if (outcome.count_reads > 0) begin
      line = {line, $sformatf(": RESULT_COUNT read %0d times", outcome.count_reads)};
    end
    line = {line, (outcome.count_reads > 0) ? "," : ":"};
    if (outcome.low_read) begin
      line = {line, $sformatf(" LO %s", half_text(outcome.low, record[31:0]))};
    end
    if (outcome.high_read) begin
      line = {line, $sformatf(" HI %s", half_text(outcome.high, record[63:32]))};
    end
    line = {line, $sformatf(" RESULT_COUNT %0d", count)};

    // RULES
    if (outcome.low_read && (outcome.low != 0) && (outcome.low != record[31:0])) begin
      fail("lo_data", int'(offset), $sformatf("RESULT_LO 0x%08h", outcome.low));
    end
    if (outcome.high_read && (outcome.high != 0) && !high_taken) begin
      fail("hi_data", int'(offset), $sformatf("RESULT_HI 0x%08h", outcome.high));
    end
    if (outcome.high_read && (outcome.high == 0) && (count != 1)) begin
      fail("hi_zero_removes", int'(offset), $sformatf("RESULT_HI read 0 and RESULT_COUNT is %0d after it", count));
    end
    if (high_taken && (count != 0)) begin
      fail("hi_keeps", int'(offset), $sformatf("RESULT_HI returned the record and RESULT_COUNT is %0d after it", count));
    end
    if (!outcome.high_read && (count != 1)) begin
      fail("lo_removes", int'(offset), $sformatf("RESULT_LO alone left RESULT_COUNT %0d", count));
    end
    if (!high_taken && (count == 0)) begin
      lost++;
      line = {line, " LOST"};
      fail("record_lost", int'(offset), "the record was removed and no read returned it");
    end else if (high_taken && outcome.low_read && (outcome.low != record[31:0])) begin
      halves++;
      line = {line, " half"};
    end
    if ((order == "ordered") && ({outcome.high, outcome.low} != record)) begin
      fail("ordered_whole", int'(offset), $sformatf("RESULT_COUNT first gave {0x%08h, 0x%08h}", outcome.high, outcome.low));
    end
    $display("%s", line);

    // empty the queue for the next trial
    if (count != 0) begin
      outcome_t rest;
      run_sequence("ordered", rest);
      read_count(count);
      if (count != 0) begin
        fail("bench_drain", int'(offset), $sformatf("RESULT_COUNT %0d after the queue was read out", count));
      end
    end
  endtask

  initial begin
    longint low_reference;
    longint high_reference;
    void'($value$plusargs("case=%s", case_name));

    // RESET
    repeat (6) @(posedge core_clk);
    #1;
    ctl_rst_n = 1'b1;
    core_rst_n = 1'b1;
    repeat (20) @(posedge core_clk);
    #1;

    case (case_name)
      "lo_hi", "hi", "lo", "ordered": begin
        calibrate(case_name);
        low_reference = low_delay;
        high_reference = high_delay;
        if (case_name == "ordered") begin
          for (longint offset = -WINDOW; offset <= WINDOW; offset++) begin
            trial(case_name, offset, first_delay);
          end
        end else if (case_name == "hi") begin
          for (longint offset = -WINDOW; offset <= WINDOW; offset++) begin
            trial(case_name, offset, high_reference);
          end
        end else begin
          // every push cycle from WINDOW before the RESULT_LO edge to WINDOW after the last edge
          for (longint offset = -WINDOW; offset <= (case_name == "lo" ? 0 : high_reference - low_reference) + WINDOW; offset++) begin
            trial(case_name, offset, low_reference);
          end
        end
      end
      default: begin
        $fatal(1, "FAIL result_read_tb: unknown case %s", case_name);
      end
    endcase

    $display("%s: %0d trials, %0d records lost, %0d half records", case_name, trials, lost, halves);
    if (failed_checks == 0) begin
      $display("PASS result_read_tb %s", case_name);
    end else begin
      $display("FAIL result_read_tb %s: %0d checks failed", case_name, failed_checks);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL result_read_tb %s: time-out", case_name);
    $finish;
  end

endmodule
