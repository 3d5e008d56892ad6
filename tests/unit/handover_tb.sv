// Peak selection and handover checked against a model of the specification.
module handover_tb;

  // DUT

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic [3:0]       pk_valid = '0;
  logic [3:0][15:0] pk_power = '0;
  logic [3:0][4:0]  pk_phase = '0;
  logic [3:0][3:0]  pk_bin = '0;
  logic [3:0]       lane_active = 4'hF;
  logic [15:0]      threshold = 16'd100;
  logic             ctx_valid = 1'b0;
  logic [3:0]       ctx_sat = '0;
  logic [5:0]       ctx_prn = '0;
  logic [11:0]      ctx_code_phase = '0;
  logic [31:0]      ctx_doppler = '0;
  logic [7:0]       ctx_tag = '0;
  logic [31:3]      ctx_window_start = '0;
  logic             trk_epoch = 1'b0;
  logic             ho_credit = 1'b0;
  logic [31:3]      timestamp = '0;
  logic             timestamp_restart = 1'b0;
  logic             credit_overflow_clear = 1'b0;

  logic             dwell_done;
  logic             rq_push;
  logic [63:0]      rq_data;
  logic             det_valid;
  logic [1:0]       det_lane;
  logic [3:0]       det_sat;
  logic [5:0]       det_prn;
  logic [11:0]      det_code_phase;
  logic [3:0]       det_bin;
  logic [15:0]      det_power;
  logic [31:0]      det_doppler;
  logic [7:0]       det_tag;
  logic [28:0]      det_window_start;
  logic             ho_valid;
  logic [127:0]     ho_data;
  logic             ho_ready;
  logic [31:0]      epoch_count;
  logic [31:0]      ho_count;
  logic [3:0]       credits;
  logic             credit_overflow;
  logic             record_dropped;

  peak_select u_peak_select (
    .clk              (clk),
    .rst_n            (rst_n),
    .pk_valid         (pk_valid),
    .pk_power         (pk_power),
    .pk_phase         (pk_phase),
    .pk_bin           (pk_bin),
    .lane_active      (lane_active),
    .threshold        (threshold),
    .ctx_valid        (ctx_valid),
    .ctx_sat          (ctx_sat),
    .ctx_prn          (ctx_prn),
    .ctx_code_phase   (ctx_code_phase),
    .ctx_doppler      (ctx_doppler),
    .ctx_tag          (ctx_tag),
    .ctx_window_start (ctx_window_start),
    .dwell_done       (dwell_done),
    .rq_push          (rq_push),
    .rq_data          (rq_data),
    .det_valid        (det_valid),
    .det_lane         (det_lane),
    .det_sat          (det_sat),
    .det_prn          (det_prn),
    .det_code_phase   (det_code_phase),
    .det_bin          (det_bin),
    .det_power        (det_power),
    .det_doppler      (det_doppler),
    .det_tag          (det_tag),
    .det_window_start (det_window_start)
  );

  handover u_handover (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .trk_epoch             (trk_epoch),
    .ho_credit             (ho_credit),
    .ho_valid              (ho_valid),
    .ho_data               (ho_data),
    .ho_ready              (ho_ready),
    .timestamp             (timestamp),
    .timestamp_restart     (timestamp_restart),
    .det_valid             (det_valid),
    .det_lane              (det_lane),
    .det_sat               (det_sat),
    .det_prn               (det_prn),
    .det_code_phase        (det_code_phase),
    .det_bin               (det_bin),
    .det_power             (det_power),
    .det_doppler           (det_doppler),
    .det_tag               (det_tag),
    .det_window_start      (det_window_start),
    .credit_overflow_clear (credit_overflow_clear),
    .epoch_count           (epoch_count),
    .ho_count              (ho_count),
    .credits               (credits),
    .credit_overflow       (credit_overflow),
    .record_dropped        (record_dropped)
  );

  always #5 clk = ~clk;

  // CHECKS

  int passed = 0;
  int failed = 0;
  int cycle = 0;

  function automatic void check(input string name, input bit ok, input string detail);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 40) begin
        $display("FAIL %s at cycle %0d: %s", name, cycle, detail);
      end
    end
  endfunction

  // SCHEDULE
  // Inputs are set just after each rising edge, for the cycle that it starts.

  typedef struct {
    bit [3:0]       valid;
    bit [3:0][15:0] power;
    bit [3:0][4:0]  phase;
    bit [3:0][3:0]  bin;
  } report_t;

  typedef struct {
    bit [3:0]  sat;
    bit [5:0]  prn;
    bit [11:0] code_phase;
    bit [31:0] doppler;
    bit [7:0]  tag;
    bit [28:0] window_start;
  } context_t;

  report_t  report_at [int];
  context_t context_at [int];
  bit       epoch_at [int];
  bit       credit_at [int];
  bit       restart_at [int];
  bit       clear_at [int];
  bit       reset_at [int];
  bit [3:0] active_at [int];
  int       timestamp_step = 3;

  always @(posedge clk) begin
    #1;
    cycle++;
    rst_n <= !reset_at.exists(cycle);
    pk_valid <= '0;
    if (report_at.exists(cycle)) begin
      pk_valid <= report_at[cycle].valid;
      pk_power <= report_at[cycle].power;
      pk_phase <= report_at[cycle].phase;
      pk_bin <= report_at[cycle].bin;
    end
    if (active_at.exists(cycle)) begin
      lane_active <= active_at[cycle];
    end
    ctx_valid <= context_at.exists(cycle);
    if (context_at.exists(cycle)) begin
      ctx_sat <= context_at[cycle].sat;
      ctx_prn <= context_at[cycle].prn;
      ctx_code_phase <= context_at[cycle].code_phase;
      ctx_doppler <= context_at[cycle].doppler;
      ctx_tag <= context_at[cycle].tag;
      ctx_window_start <= context_at[cycle].window_start;
    end
    trk_epoch <= epoch_at.exists(cycle);
    ho_credit <= credit_at.exists(cycle);
    credit_overflow_clear <= clear_at.exists(cycle);
    timestamp_restart <= restart_at.exists(cycle);
    if (restart_at.exists(cycle)) begin
      timestamp <= '0;
    end else begin
      timestamp <= timestamp + 29'(timestamp_step);
    end
  end

  // MODEL

  typedef struct {
    bit [3:0]  sat;
    bit [5:0]  prn;
    bit [1:0]  lane;
    bit [11:0] code_phase;
    bit [31:0] step;
    bit [15:0] power;
    bit [7:0]  tag;
    bit [3:0]  bin;
    bit [28:0] window_start;
    bit        detected;
  } pick_t;

  typedef struct {
    pick_t     pick;
    int        ready;
    bit [31:0] base_epoch;
    bit [15:0] delta;
    int        detected_at;
  } flight_t;

  context_t  model_contexts [$];
  pick_t     model_dets [int];
  bit [10:0] model_dwells;
  int        pulses [$];
  int        restarts [$];
  bit [28:0] stamp_of [int];
  flight_t   in_flight [$];
  flight_t   waiting [$];
  int        model_credits;
  bit        model_overflow;
  bit [31:0] model_sent;
  bit        model_ready;
  bit        last_credit;
  bit        trk_epoch_last;
  bit        last_ready;
  bit        expect_valid;
  flight_t   expect_record;
  bit        expect_drop;
  int        leave_cycle [int];
  int        held_count;
  int        seen [string];

  function automatic bit [31:0] epochs_seen(input int at);
    bit [31:0] count = 0;
    foreach (pulses[i]) begin
      if (pulses[i] <= at - 2) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int last_pulse(input int at);
    int found = -1;
    foreach (pulses[i]) begin
      if (pulses[i] <= at - 2) begin
        found = pulses[i];
      end
    end
    return found;
  endfunction

  function automatic bit epoch_time_valid(input int at);
    int last = last_pulse(at);
    if (last < 0) begin
      return 1'b0;
    end
    foreach (restarts[i]) begin
      if (restarts[i] >= last + 2 && restarts[i] <= at - 1) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic pick_t pick_lanes(input report_t report, input bit [3:0] active, input context_t dwell_context, input bit [15:0] level);
    pick_t result;
    bit found = 0;
    bit [15:0] best = 0;
    int lane = 0;
    bit [12:0] sum;
    for (int index = 0; index < 4; index++) begin
      if (report.valid[index] && active[index] && (!found || report.power[index] > best)) begin
        found = 1;
        best = report.power[index];
        lane = index;
      end
    end
    result.lane = 2'(lane);
    result.power = found ? best : 16'd0;
    result.bin = found ? report.bin[lane] : 4'd0;
    sum = 13'(dwell_context.code_phase) + (found ? 13'(report.phase[lane]) * 13'd2 : 13'd0);
    result.code_phase = 12'(sum % 13'd4092);
    result.step = dwell_context.doppler + (32'(signed'(result.bin)) << 20);
    result.sat = dwell_context.sat;
    result.prn = dwell_context.prn;
    result.tag = dwell_context.tag;
    result.window_start = dwell_context.window_start;
    result.detected = found && (best >= level);
    return result;
  endfunction

  function automatic bit [127:0] expected_data(input flight_t flight, input int at);
    bit [31:0] epochs = epochs_seen(at);
    bit [31:0] advance = epochs - flight.base_epoch;
    bit [31:0] span = 32'(flight.delta) + 32'd4092 * advance;
    bit [15:0] target = 16'(epochs + 32'd1);
    bit [11:0] code = 12'((32'(flight.pick.code_phase) + 32'd4092 * 17 - 32'(flight.delta)) % 32'd4092);
    bit [31:0] carrier = flight.pick.step * span;
    return {flight.pick.sat, flight.pick.prn, flight.pick.lane, target, code, carrier,
            flight.pick.step, flight.pick.power, flight.pick.tag};
  endfunction

  function automatic string show(input bit [127:0] value);
    return $sformatf("sat %0d prn %0d lane %0d target %0d code %0d carrier %08h step %08h power %0d tag %0d",
                     value[127:124], value[123:118], value[117:116], value[115:100], value[99:88],
                     value[87:56], value[55:24], value[23:8], value[7:0]);
  endfunction

  task automatic model_reset();
    model_contexts.delete();
    model_dets.delete();
    pulses.delete();
    restarts.delete();
    in_flight.delete();
    waiting.delete();
    model_dwells = 0;
    model_credits = 0;
    model_overflow = 0;
    model_sent = 0;
    model_ready = 0;
    last_credit = 0;
    last_ready = 0;
    expect_valid = 0;
    expect_drop = 0;
  endtask

  // Each falling edge checks the outputs of the cycle and steps the model to the next one.
  always @(negedge clk) begin
    if (!rst_n) begin
      check("reset_outputs", !ho_valid && !ho_ready && credits == 0 && !det_valid && !rq_push && epoch_count == 0, "outputs not cleared in reset");
      model_reset();
    end else begin
      check("ho_ready", ho_ready == model_ready, $sformatf("ho_ready %0b, expected %0b", ho_ready, model_ready));
      check("epoch_count", epoch_count == epochs_seen(cycle), $sformatf("epoch_count %0d, expected %0d", epoch_count, epochs_seen(cycle)));
      check("credits", credits == 4'(model_credits), $sformatf("credits %0d, expected %0d", credits, model_credits));
      check("credit_overflow", credit_overflow == model_overflow, $sformatf("credit_overflow %0b, expected %0b", credit_overflow, model_overflow));
      check("ho_count", ho_count == model_sent, $sformatf("ho_count %0d, expected %0d", ho_count, model_sent));
      check("ho_valid", ho_valid == expect_valid, $sformatf("ho_valid %0b, expected %0b", ho_valid, expect_valid));
      if (ho_valid && expect_valid) begin
        check("record", ho_data == expected_data(expect_record, cycle),
              $sformatf("\n  got      %s\n  expected %s", show(ho_data), show(expected_data(expect_record, cycle))));
        leave_cycle[expect_record.detected_at] = cycle;
      end
      check("record_dropped", record_dropped == expect_drop, $sformatf("record_dropped %0b, expected %0b", record_dropped, expect_drop));
      check("det_valid", det_valid == (model_dets.exists(cycle) && model_dets[cycle].detected), "detection pulse");
      check("rq_push", rq_push == model_dets.exists(cycle) && dwell_done == rq_push, "result push");
      if (rq_push && model_dets.exists(cycle)) begin
        check("result_record", rq_data == {model_dets[cycle].detected, model_dets[cycle].lane, model_dets[cycle].sat,
                                           model_dets[cycle].prn, model_dets[cycle].code_phase, model_dets[cycle].bin,
                                           model_dets[cycle].power, model_dets[cycle].tag, model_dwells + 11'd1},
              $sformatf("rq_data %016h", rq_data));
        model_dwells++;
      end
      model_step();
    end
  end

  task automatic model_step();
    bit        send;
    bit        ready_now;
    flight_t   fresh;
    int        credit_in;
    stamp_of[cycle] = timestamp;
    if (trk_epoch) begin
      pulses.push_back(cycle);
    end
    if (timestamp_restart) begin
      restarts.push_back(cycle);
    end
    if (context_at.exists(cycle)) begin
      model_contexts.push_back(context_at[cycle]);
    end
    if (report_at.exists(cycle - 1)) begin
      model_dets[cycle + 2] = pick_lanes(report_at[cycle - 1], lane_active, model_contexts.pop_front(), threshold);
    end

    // epoch choice in the detection cycle
    expect_drop = 0;
    if (model_dets.exists(cycle) && model_dets[cycle].detected) begin
      flight_t flight;
      int      last = last_pulse(cycle);
      bit [28:0] delta_full;
      flight.pick = model_dets[cycle];
      flight.ready = cycle + 3;
      flight.base_epoch = epochs_seen(cycle);
      flight.detected_at = cycle;
      delta_full = (last >= 0) ? stamp_of[last + 1] + 29'd4092 - flight.pick.window_start : 29'h1FFF_FFFF;
      flight.delta = delta_full[15:0];
      if (epoch_time_valid(cycle) && delta_full < 29'd65536) begin
        in_flight.push_back(flight);
      end else begin
        expect_drop = 1;
      end
    end

    // sending and holding
    ready_now = (in_flight.size() > 0) && (in_flight[0].ready == cycle);
    if (ready_now) begin
      fresh = in_flight.pop_front();
    end
    send = (model_credits >= 1) && (waiting.size() > 0 || ready_now);
    expect_valid = send;
    if (send) begin
      if (waiting.size() > 0) begin
        expect_record = waiting.pop_front();
        if (ready_now) begin
          waiting.push_back(fresh);
        end
      end else begin
        expect_record = fresh;
      end
    end else if (ready_now) begin
      if (waiting.size() < 2) begin
        waiting.push_back(fresh);
      end else begin
        expect_drop = 1;
      end
    end
    if (send) begin
      model_sent++;
      seen["sent"]++;
      if (expect_record.ready != cycle) seen["sent_from_queue"]++;
      if (trk_epoch_last) seen["epoch_at_leave"]++;
      if (epochs_seen(cycle + 1) - expect_record.base_epoch >= 3) seen["advanced_3_or_more"]++;
      if (expect_record.ready == cycle && epochs_seen(cycle + 1) != expect_record.base_epoch) seen["advanced_in_pipeline"]++;
      if (last_credit && last_ready) seen["credit_with_record"]++;
    end
    if (expect_drop) seen["dropped"]++;
    if (ready_now && !send && waiting.size() == 2) seen["queue_two"]++;

    // credits
    credit_in = (last_credit && last_ready) ? 1 : 0;
    if (credit_in == 1 && !send && model_credits == 15) begin
      seen["overflow"]++;
      model_overflow = 1;
    end else if (clear_at.exists(cycle)) begin
      model_overflow = 0;
    end
    if (!(credit_in == 1 && !send && model_credits == 15)) begin
      model_credits = model_credits + credit_in - (send ? 1 : 0);
    end
    if (ho_credit && !model_ready) seen["credit_ignored"]++;
    trk_epoch_last = trk_epoch;
    last_credit = ho_credit;
    last_ready = model_ready;
    model_ready = 1;
    held_count = waiting.size();
  endtask

  // STIMULUS

  int unsigned seed = 1;
  string       coverage_names [] = '{"sent", "sent_from_queue", "epoch_at_leave", "advanced_3_or_more",
                                     "advanced_in_pipeline", "credit_with_record", "dropped", "queue_two",
                                     "overflow", "credit_ignored"};

  function automatic bit [31:0] random_word();
    return $urandom();
  endfunction

  // A dwell whose peak reaches the top's input pins at cycle 3 of at_cycle - 3.
  task automatic schedule_dwell(input int at_cycle, input bit [3:0] valid, input bit [15:0] strongest, input int strong_lane, input bit [28:0] window_start);
    report_t  report;
    context_t dwell_context;
    dwell_context.sat = 4'($urandom_range(0, 15));
    dwell_context.prn = 6'($urandom_range(1, 32));
    dwell_context.code_phase = 12'($urandom_range(0, 4091));
    dwell_context.doppler = random_word();
    dwell_context.tag = 8'($urandom_range(0, 255));
    dwell_context.window_start = window_start;
    report.valid = valid;
    for (int lane = 0; lane < 4; lane++) begin
      report.power[lane] = 16'($urandom_range(0, int'(strongest) - 1));
      report.phase[lane] = 5'($urandom_range(0, 23));
      report.bin[lane] = 4'($urandom_range(0, 15));
    end
    report.power[strong_lane] = strongest;
    context_at[(at_cycle - 12 > cycle) ? at_cycle - 12 : cycle + 1] = dwell_context;
    report_at[at_cycle] = report;
  endtask

  // A dwell whose window starts up to 60,000 samples before the next epoch, detected on a random lane.
  task automatic schedule_detection(input int report_cycle);
    int        last = last_pulse(cycle + 2);
    bit [28:0] epoch_time = (last >= 0 && stamp_of.exists(last + 1)) ? stamp_of[last + 1] : timestamp;
    bit [28:0] start = epoch_time + 29'd4092 - 29'($urandom_range(0, 60000));
    schedule_dwell(report_cycle, 4'hF, 16'($urandom_range(200, 65535)), $urandom_range(0, 3), start);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_until(input int at);
    while (cycle < at) begin
      @(posedge clk);
    end
  endtask

  task automatic give_credits(input int first, input int count, input int spacing);
    for (int index = 0; index < count; index++) begin
      credit_at[first + index * spacing] = 1;
    end
  endtask

  // TESTS

  task automatic start_up();
    reset_at.delete();
    for (int index = cycle + 1; index <= cycle + 4; index++) begin
      reset_at[index] = 1;
    end
    wait_until(cycle + 6);
    epoch_at[cycle + 2] = 1;
    give_credits(cycle + 2, 4, 1);
    wait_cycles(12);
  endtask

  task automatic test_propagation();
    int base;
    int sent_before = int'(ho_count);
    $display("propagation");
    for (int index = 0; index < 60; index++) begin
      base = cycle + 5;
      schedule_detection(base + 3);
      credit_at[base + 12] = 1;
      epoch_at[base + 25] = (index % 4) == 0;
      wait_until(base + 30);
    end
    check("propagation_sent", int'(ho_count) - sent_before == 60, $sformatf("%0d records", int'(ho_count) - sent_before));
  endtask

  // Cycle 0 is the power RAM read; an epoch pulse is placed at each cycle from 4 to 14.
  task automatic test_strobe_sweep();
    int        zero;
    bit [31:0] count_before;
    $display("strobe sweep");
    for (int offset = 4; offset <= 14; offset++) begin
      zero = cycle + 20;
      schedule_detection(zero + 3);
      epoch_at[zero + offset] = 1;
      wait_until(zero + 3);
      count_before = epoch_count;
      wait_until(zero + 11);
      check("sweep_latency", leave_cycle.exists(zero + 6) && leave_cycle[zero + 6] == zero + 10,
            $sformatf("offset %0d left at %0d", offset, leave_cycle.exists(zero + 6) ? leave_cycle[zero + 6] - zero : -1));
      check("sweep_target", ho_data[115:100] == 16'(count_before + ((offset <= 8) ? 2 : 1)),
            $sformatf("offset %0d target %0d, epochs count_before %0d", offset, ho_data[115:100], count_before));
      credit_at[cycle + 1] = 1;
      wait_cycles(20);
    end
  endtask

  task automatic test_credit_stall();
    int        base;
    bit [31:0] epochs_before;
    $display("credit stall");
    wait_until(cycle + 5);
    check("stall_start", credits != 0, "credits left count_before the stall");
    while (credits != 0) begin
      base = cycle + 5;
      schedule_detection(base + 3);
      wait_until(base + 20);
    end
    base = cycle + 5;
    schedule_detection(base + 3);
    epochs_before = epoch_count;
    for (int epoch = 0; epoch < 5; epoch++) begin
      epoch_at[base + 30 + epoch * 97] = 1;
    end
    wait_until(base + 600);
    check("stall_held", held_count == 1 && !ho_valid, "record not held");
    give_credits(cycle + 2, 1, 1);
    wait_cycles(10);
    check("stall_target", ho_data[115:100] == 16'(epochs_before + 6), $sformatf("target %0d", ho_data[115:100]));
  endtask

  // Credits and records meet in one cycle, and the count saturates at 15.
  task automatic test_credit_meets();
    int base;
    $display("credit meets");
    credit_at[cycle + 2] = 1;
    wait_cycles(6);
    for (int index = 0; index < 8; index++) begin
      base = cycle + 5;
      schedule_detection(base + 3);
      credit_at[base + 5 + index] = 1;
      epoch_at[base + 8 + (index % 3)] = 1;
      wait_until(base + 30);
      check("meet_count", credits == 1, $sformatf("index %0d credits %0d", index, credits));
    end
    give_credits(cycle + 2, 20, 1);
    clear_at[cycle + 40] = 1;
    wait_cycles(30);
    check("overflow_set", credit_overflow && credits == 15, "count did not saturate");
    wait_cycles(15);
    check("overflow_clear", !credit_overflow, "flag not cleared");
    // credit arrives in the cycle the record is loaded, at 15
    base = cycle + 5;
    schedule_detection(base + 3);
    credit_at[base + 3 + 6 - 1] = 1;
    wait_until(base + 30);
    check("full_meet", credits == 15 && !credit_overflow, "credit at 15 with a record leaving");
  endtask

  task automatic test_queue_full();
    int base;
    $display("queue full");
    while (credits != 0) begin
      base = cycle + 5;
      schedule_detection(base + 3);
      wait_until(base + 20);
    end
    for (int index = 0; index < 4; index++) begin
      base = cycle + 5;
      schedule_detection(base + 3);
      if (index == 1) begin
        epoch_at[base + 15] = 1;
      end
      wait_until(base + 25);
    end
    check("queue_two", held_count == 2, $sformatf("%0d held", held_count));
    give_credits(cycle + 2, 2, 4);
    epoch_at[cycle + 6] = 1;
    wait_cycles(20);
    check("queue_drained", held_count == 0, $sformatf("%0d held", held_count));
    give_credits(cycle + 2, 6, 1);
    wait_cycles(12);
  endtask

  task automatic test_range();
    int base;
    $display("range and restart");
    base = cycle + 5;
    schedule_dwell(base + 3, 4'hF, 16'd5000, 2, timestamp + 29'(timestamp_step * 10) + 29'd100000);
    wait_until(base + 20);
    base = cycle + 5;
    schedule_dwell(base + 3, 4'hF, 16'd5000, 1, timestamp - 29'd70000);
    wait_until(base + 20);
    restart_at[cycle + 3] = 1;
    wait_cycles(10);
    base = cycle + 5;
    schedule_dwell(base + 3, 4'hF, 16'd5000, 3, 29'd0);
    wait_until(base + 20);
    epoch_at[cycle + 2] = 1;
    wait_cycles(10);
    base = cycle + 5;
    schedule_dwell(base + 3, 4'hF, 16'd5000, 3, timestamp - 29'd20);
    wait_until(base + 20);
  endtask

  task automatic test_reset_outstanding();
    int base;
    $display("reset with records held");
    while (credits != 0) begin
      base = cycle + 5;
      schedule_detection(base + 3);
      wait_until(base + 20);
    end
    for (int index = 0; index < 2; index++) begin
      base = cycle + 5;
      schedule_detection(base + 3);
      wait_until(base + 20);
    end
    check("reset_held", held_count == 2, $sformatf("%0d held", held_count));
    base = cycle + 5;
    schedule_detection(base + 3);
    for (int index = base + 8; index < base + 12; index++) begin
      reset_at[index] = 1;
    end
    credit_at[base + 9] = 1;
    credit_at[base + 12] = 1;
    credit_at[base + 13] = 1;
    wait_until(base + 20);
    check("reset_credit_low", credits == 1, $sformatf("credits %0d after reset", credits));
    epoch_at[cycle + 2] = 1;
    wait_cycles(6);
    base = cycle + 5;
    schedule_detection(base + 3);
    wait_until(base + 11);
    check("reset_first_record", leave_cycle.exists(base + 6) && leave_cycle[base + 6] == base + 10, "first record after reset");
    wait_cycles(10);
  endtask

  // Random reports, epochs and credits under the rules of the specification.
  task automatic test_random();
    int next_epoch;
    int next_report;
    $display("random");
    next_epoch = cycle + 10;
    next_report = cycle + 10;
    repeat (4000) begin
      if (cycle == next_epoch) begin
        epoch_at[cycle + 1] = 1;
        next_epoch = cycle + $urandom_range(3, 60);
      end
      if (cycle == next_report) begin
        if ($urandom_range(0, 3) == 0) begin
          schedule_dwell(cycle + 14, 4'hF, 16'($urandom_range(1, 99)), $urandom_range(0, 3), timestamp);
        end else begin
          schedule_detection(cycle + 14);
        end
        active_at[cycle + 14] = 4'($urandom_range(0, 15));
        next_report = cycle + $urandom_range(4, 40);
      end
      if ($urandom_range(0, 29) == 0) begin
        credit_at[cycle + 1] = 1;
      end
      @(posedge clk);
    end
    active_at[cycle + 2] = 4'hF;
    wait_cycles(40);
  endtask

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
      $display("seed %0d", seed);
    end
    void'($urandom(seed));
    start_up();
    test_propagation();
    test_strobe_sweep();
    test_credit_stall();
    test_credit_meets();
    test_queue_full();
    test_range();
    test_reset_outstanding();
    test_random();
    foreach (seen[name]) begin
      $display("  %s %0d", name, seen[name]);
    end
    foreach (coverage_names[index]) begin
      check({"covered_", coverage_names[index]}, seen.exists(coverage_names[index]), "scenario never reached");
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "handover_tb failed");
    end
    $finish;
  end

  initial begin
    #2_000_000;
    $fatal(1, "handover_tb timed out");
  end

endmodule
