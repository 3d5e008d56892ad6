// Dwell command slot and C/A code replica of one lane.
module code_generator #(
  parameter int HYPOTHESES = 16
) (
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       cmd_valid,
  input  logic [1:0]                 cmd_beat,
  input  logic [15:0]                cmd_data,
  output logic                       st_cmd_free,
  output logic                       st_busy,

  output logic                       dwell_start,
  output logic [5:0]                 dwell_prn,
  output logic [11:0]                dwell_code_phase,
  output logic [31:0]                dwell_doppler,
  output logic [7:0]                 dwell_tag,

  output logic                       code_valid,
  output logic                       code_first,
  output logic [HYPOTHESES/2+2:0]    code_chips,
  output logic [1:0]                 code_sample_phase,
  output logic [7:0]                 code_tag
);

  localparam int CHIPS = HYPOTHESES / 2 + 3;

  localparam logic [19:0] STATE_CHIP_0    = 20'hFFFFF;
  localparam logic [19:0] STATE_CHIP_1022 = {10'h1FF, 10'h1FF};

  // G2 phase-select taps, GPS interface specification, table 3-Ia
  function automatic logic [9:0] g2_taps(input logic [5:0] prn);
    case (prn)
      6'd1   : return 10'b0000100010;
      6'd2   : return 10'b0001000100;
      6'd3   : return 10'b0010001000;
      6'd4   : return 10'b0100010000;
      6'd5   : return 10'b0100000001;
      6'd6   : return 10'b1000000010;
      6'd7   : return 10'b0010000001;
      6'd8   : return 10'b0100000010;
      6'd9   : return 10'b1000000100;
      6'd10  : return 10'b0000000110;
      6'd11  : return 10'b0000001100;
      6'd12  : return 10'b0000110000;
      6'd13  : return 10'b0001100000;
      6'd14  : return 10'b0011000000;
      6'd15  : return 10'b0110000000;
      6'd16  : return 10'b1100000000;
      6'd17  : return 10'b0000001001;
      6'd18  : return 10'b0000010010;
      6'd19  : return 10'b0000100100;
      6'd20  : return 10'b0001001000;
      6'd21  : return 10'b0010010000;
      6'd22  : return 10'b0100100000;
      6'd23  : return 10'b0000000101;
      6'd24  : return 10'b0000101000;
      6'd25  : return 10'b0001010000;
      6'd26  : return 10'b0010100000;
      6'd27  : return 10'b0101000000;
      6'd28  : return 10'b1010000000;
      6'd29  : return 10'b0000100001;
      6'd30  : return 10'b0001000010;
      6'd31  : return 10'b0010000100;
      6'd32  : return 10'b0100001000;
      default: return 10'b0000000000;
    endcase
  endfunction

  // state is {G2, G1}, stage k of each register at bit k-1
  function automatic logic [19:0] advance(input logic [19:0] state);
    logic [9:0] g1;
    logic [9:0] g2;
    g1 = state[9:0];
    g2 = state[19:10];
    return {g2[8:0], g2[1] ^ g2[2] ^ g2[5] ^ g2[7] ^ g2[8] ^ g2[9], g1[8:0], g1[2] ^ g1[9]};
  endfunction

  function automatic logic chip(input logic g1_out, input logic [9:0] g2, input logic [9:0] taps);
    return g1_out ^ (^(g2 & taps));
  endfunction

  // COMMAND SLOT
  logic              pending;
  logic [5:0]        pend_prn;
  logic [9:0]        pend_taps;
  logic [7:0]        pend_tag;
  logic [11:0]       pend_phase;
  logic [31:0]       pend_doppler;
  logic              beat_taken;
  logic              command_switch;

  assign beat_taken = cmd_valid && !pending;

  always_ff @(posedge clk) begin
    if (beat_taken) begin
      case (cmd_beat)
        2'd0: begin
          pend_prn  <= cmd_data[5:0];
          pend_taps <= g2_taps(cmd_data[5:0]);
          pend_tag  <= cmd_data[13:6];
        end
        2'd1: pend_phase <= cmd_data[11:0];
        2'd2: pend_doppler[15:0] <= cmd_data;
        2'd3: pend_doppler[31:16] <= cmd_data;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (beat_taken && cmd_beat == 2'd3) begin
      pending <= 1'b1;
    end else if (command_switch) begin
      pending <= 1'b0;
    end
  end

  assign st_cmd_free      = !pending;
  assign dwell_prn        = pend_prn;
  assign dwell_code_phase = pend_phase;
  assign dwell_doppler    = pend_doppler;
  assign dwell_tag        = pend_tag;

  // STEP PLAN
  // The pending generator is stepped two chips a cycle from chip 0 or chip
  // 1022 (both states are the same for every PRN) until it stands at chip
  // 2 - P div 4, having passed at least CHIPS chips to fill its window.
  logic [9:0]  plan_target;
  logic [9:0]  plan_even;
  logic        plan_odd;
  logic        plan_short;
  logic [9:0]  plan_steps;
  logic        plan_from_1022;

  always_ff @(posedge clk) begin
    if (pend_phase[11:2] <= 10'd2) begin
      plan_target <= 10'd2 - pend_phase[11:2];
    end else begin
      plan_target <= 10'(11'd1025 - {1'b0, pend_phase[11:2]});
    end
  end

  assign plan_odd       = plan_target[0];
  assign plan_even      = plan_target + {9'd0, plan_odd};
  assign plan_short     = plan_even < 10'(CHIPS);
  assign plan_from_1022 = plan_odd ^ plan_short;

  always_comb begin
    plan_steps = {1'b0, plan_even[9:1]};
    if (plan_short) begin
      plan_steps = plan_steps + (plan_odd ? 10'd511 : 10'd512);
    end
  end

  // PENDING GENERATOR
  logic [9:0]        step_count;
  logic [19:0]       pend_state;
  logic [CHIPS-1:0]  pend_window;
  logic [19:0]       pend_state_next;

  assign pend_state_next = advance(pend_state);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_count <= '0;
    end else if (beat_taken && cmd_beat == 2'd3) begin
      step_count <= plan_steps;
    end else if (step_count != '0) begin
      step_count <= step_count - 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_taken && cmd_beat == 2'd3) begin
      pend_state <= plan_from_1022 ? STATE_CHIP_1022 : STATE_CHIP_0;
    end else if (step_count != '0) begin
      pend_state  <= advance(pend_state_next);
      pend_window <= {chip(pend_state_next[9], pend_state_next[19:10], pend_taps), chip(pend_state[9], pend_state[19:10], pend_taps), pend_window[CHIPS-1:2]};
    end
  end

  // DWELL PERIOD
  logic [9:0]  period;
  logic        start_ready;
  logic [4:0]  start_pipe;
  logic [4:0]  busy_pipe;

  assign start_ready    = pending && step_count == '0 && (!st_busy || period == 10'd1023);
  assign command_switch = start_pipe[3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dwell_start <= 1'b0;
      st_busy     <= 1'b0;
      period      <= '0;
      start_pipe  <= '0;
      busy_pipe   <= '0;
    end else begin
      dwell_start <= start_ready;
      start_pipe  <= {start_pipe[3:0], dwell_start};
      busy_pipe   <= {busy_pipe[3:0], st_busy};
      if (start_ready) begin
        st_busy <= 1'b1;
        period  <= '0;
      end else if (st_busy) begin
        period <= period + 10'd1;
        if (period == 10'd1023) begin
          st_busy <= 1'b0;
        end
      end
    end
  end

  // RUNNING GENERATOR
  // The running window is loaded four cycles after dwell_start, so that the
  // first chips of the new dwell meet the first wiped word of that dwell.
  logic [19:0]  run_state;
  logic [9:0]   run_taps;
  logic [19:0]  run_state_next;

  assign run_state_next = advance(run_state);
  assign code_valid     = busy_pipe[4];
  assign code_first     = start_pipe[4];

  always_ff @(posedge clk) begin
    if (command_switch) begin
      run_state         <= pend_state;
      run_taps          <= pend_taps;
      code_chips        <= pend_window;
      code_sample_phase <= pend_phase[1:0];
      code_tag          <= pend_tag;
    end else begin
      run_state  <= advance(run_state_next);
      code_chips <= {chip(run_state_next[9], run_state_next[19:10], run_taps), chip(run_state[9], run_state[19:10], run_taps), code_chips[CHIPS-1:2]};
    end
  end

endmodule
