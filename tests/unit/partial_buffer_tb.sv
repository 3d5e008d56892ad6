// Unit testbench of the lane search front end, from dwell commands to the partial-sum stream.
module partial_buffer_tb;

  parameter int HYPOTHESES = 16;
  parameter int SEED       = 1;

  localparam int SUMS   = 16 * HYPOTHESES;
  localparam int ABITS  = $clog2(SUMS);
  localparam int CHIPS  = HYPOTHESES / 2 + 3;
  localparam int DWELLS = 8;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // DESIGN
  logic              cmd_valid;
  logic [1:0]        cmd_beat;
  logic [15:0]       cmd_data;
  logic              st_cmd_free;
  logic              st_busy;
  logic              dwell_start;
  logic [5:0]        dwell_prn;
  logic [11:0]       dwell_code_phase;
  logic [31:0]       dwell_doppler;
  logic [7:0]        dwell_tag;
  logic              code_valid;
  logic              code_first;
  logic [CHIPS-1:0]  code_chips;
  logic [1:0]        code_sample_phase;
  logic [7:0]        code_tag;
  logic              snap_word_valid;
  logic [31:0]       snap_word;
  logic              wipe_valid;
  logic [47:0]       wipe_i;
  logic [47:0]       wipe_q;
  logic              sum_valid;
  logic [13:0]       sum_i;
  logic [13:0]       sum_q;
  logic [4:0]        sum_hyp;
  logic [3:0]        sum_seg;
  logic              sum_block;
  logic [7:0]        sum_tag;
  logic              ram_write;
  logic [ABITS-1:0]  ram_write_addr;
  logic [31:0]       ram_wdata;
  logic              ram_read;
  logic [ABITS-1:0]  ram_read_addr;
  logic [31:0]       ram_rdata;
  logic              pb_valid;
  logic [31:0]       pb_data;
  logic [4:0]        pb_hyp;
  logic [3:0]        pb_seg;
  logic              pb_block;
  logic [7:0]        pb_tag;

  code_generator #(.HYPOTHESES(HYPOTHESES)) u_code_generator (.*);
  carrier_wipeoff u_carrier_wipeoff (.*);
  correlator_array #(.HYPOTHESES(HYPOTHESES)) u_correlator_array (.*);
  partial_buffer #(.HYPOTHESES(HYPOTHESES)) u_partial_buffer (.*);

  if (SUMS > 256) begin : g_ram512
    sram_2p_512x32 u_partial_ram (
      .clk, .write(ram_write), .write_addr(ram_write_addr), .wdata(ram_wdata),
      .read(ram_read), .read_addr(ram_read_addr), .rdata(ram_rdata));
  end else begin : g_ram256
    sram_2p_256x32 u_partial_ram (
      .clk, .write(ram_write), .write_addr(8'(ram_write_addr)), .wdata(ram_wdata),
      .read(ram_read), .read_addr(8'(ram_read_addr)), .rdata(ram_rdata));
  end

  // REFERENCE CODES
  // First ten chips of each PRN in octal, GPS interface specification,
  // table 3-Ia, used to check the reference generator below.
  localparam int FIRST_CHIPS [32] = '{
    'o1440, 'o1620, 'o1710, 'o1744, 'o1133, 'o1455, 'o1131, 'o1454,
    'o1626, 'o1504, 'o1642, 'o1750, 'o1764, 'o1772, 'o1775, 'o1776,
    'o1156, 'o1467, 'o1633, 'o1715, 'o1746, 'o1763, 'o1063, 'o1706,
    'o1743, 'o1761, 'o1770, 'o1774, 'o1127, 'o1453, 'o1625, 'o1712};
  localparam int TAP_A [32] = '{2, 3, 4, 5, 1, 2, 1, 2, 3, 2, 3, 5, 6, 7, 8, 9,
                                1, 2, 3, 4, 5, 6, 1, 4, 5, 6, 7, 8, 1, 2, 3, 4};
  localparam int TAP_B [32] = '{6, 7, 8, 9, 9, 10, 8, 9, 10, 3, 4, 6, 7, 8, 9, 10,
                                4, 5, 6, 7, 8, 9, 3, 6, 7, 8, 9, 10, 6, 7, 8, 9};
  localparam int COS [16] = '{4, 4, 3, 2, 0, -2, -3, -4, -4, -4, -3, -2, 0, 2, 3, 4};
  localparam int SIN [16] = '{0, 2, 3, 4, 4, 4, 3, 2, 0, -2, -3, -4, -4, -4, -3, -2};

  bit code [33][1023];

  task automatic make_codes();
    for (int prn = 1; prn <= 32; prn++) begin
      bit g1 [1:10];
      bit g2 [1:10];
      bit f1;
      bit f2;
      int first = 0;
      for (int k = 1; k <= 10; k++) begin
        g1[k] = 1'b1;
        g2[k] = 1'b1;
      end
      for (int m = 0; m < 1023; m++) begin
        code[prn][m] = g1[10] ^ g2[TAP_A[prn-1]] ^ g2[TAP_B[prn-1]];
        f1 = g1[3] ^ g1[10];
        f2 = g2[2] ^ g2[3] ^ g2[6] ^ g2[8] ^ g2[9] ^ g2[10];
        for (int k = 10; k > 1; k--) begin
          g1[k] = g1[k-1];
          g2[k] = g2[k-1];
        end
        g1[1] = f1;
        g2[1] = f2;
      end
      for (int m = 0; m < 10; m++) begin
        first = first * 2 + int'(code[prn][m]);
      end
      if (first != FIRST_CHIPS[prn-1]) begin
        $error("reference code of PRN %0d starts %o, expected %o", prn, first, FIRST_CHIPS[prn-1]);
      end
    end
  endtask

  function automatic int level(bit [1:0] sample);
    return (sample[1] ? -1 : 1) * (sample[0] ? 3 : 1);
  endfunction

  // DWELL RECORDS
  typedef struct {
    int          prn;
    int          phase;
    bit [31:0]   doppler;
    int          tag;
    bit [31:0]   words [1024];
    int          expect_i [HYPOTHESES][32];
    int          expect_q [HYPOTHESES][32];
    int          start;
  } dwell_t;

  dwell_t dwells [DWELLS];

  task automatic reference(int d);
    for (int h = 0; h < HYPOTHESES; h++) begin
      for (int g = 0; g < 32; g++) begin
        dwells[d].expect_i[h][g] = 0;
        dwells[d].expect_q[h][g] = 0;
      end
    end
    for (int n = 0; n < 8192; n++) begin
      bit [3:0]  sample = dwells[d].words[n / 8][4 * (n % 8) +: 4];
      bit [31:0] nco = 32'(n) * dwells[d].doppler;
      int        p = int'(nco[31:28]);
      int        i = level(sample[3:2]);
      int        q = level(sample[1:0]);
      int        wiped_i = i * COS[p] + q * SIN[p];
      int        wiped_q = q * COS[p] - i * SIN[p];
      for (int h = 0; h < HYPOTHESES; h++) begin
        int offset = n - dwells[d].phase - 2 * h;
        int chip = (((offset % 4092) + 4092) % 4092) / 4;
        int r = code[dwells[d].prn][chip] ? -1 : 1;
        dwells[d].expect_i[h][n / 256] += r * wiped_i;
        dwells[d].expect_q[h][n / 256] += r * wiped_q;
      end
    end
  endtask

  // number of cycles the pending generator steps, as the unit documentation gives it
  function automatic int steps_for(int phase);
    int target = (2 - phase / 4 + 1023) % 1023;
    int even = target + target % 2;
    if (even < CHIPS) begin
      return even / 2 + (target % 2 == 1 ? 511 : 512);
    end
    return even / 2;
  endfunction

  // COMMANDS
  int  issued = 0;
  int  started = 0;
  int  last_beat_cycle [DWELLS];
  int  hold_off = 0;
  int  beat = -1;
  int  pause_before = 5;        // the command issued after an idle gap

  initial begin
    void'($urandom(SEED));
    make_codes();
    for (int d = 0; d < DWELLS; d++) begin
      dwells[d].prn = 1 + int'($urandom_range(31));
      dwells[d].phase = int'($urandom_range(4091));
      dwells[d].doppler = $urandom();
      dwells[d].tag = 8'h40 + d;
      for (int w = 0; w < 1024; w++) begin
        dwells[d].words[w] = $urandom();
      end
    end
    // edge cases of the step plan and of the replica history
    dwells[0].prn = 1;
    dwells[0].phase = 0;
    dwells[1].prn = 32;
    dwells[1].phase = 4091;
    dwells[1].doppler = 32'hFF00_1234;
    dwells[2].prn = 7;
    dwells[2].phase = 6;
    dwells[2].doppler = 0;
    dwells[3].phase = 3;
    dwells[5].prn = 19;
    dwells[5].phase = 5;
    dwells[6].phase = 4090;
    for (int d = 0; d < DWELLS; d++) begin
      reference(d);
    end
  end

  always @(negedge clk) begin
    cmd_valid <= 1'b0;
    cmd_beat  <= 2'd0;
    cmd_data  <= 16'h0;
    if (rst_n) begin
      if (beat >= 0) begin
        cmd_valid <= 1'b1;
        cmd_beat  <= 2'(beat);
        case (beat)
          0: cmd_data <= 16'({dwells[issued].tag[7:0], dwells[issued].prn[5:0]});
          1: cmd_data <= 16'(dwells[issued].phase);
          2: cmd_data <= dwells[issued].doppler[15:0];
          default: cmd_data <= dwells[issued].doppler[31:16];
        endcase
        if (beat == 3) begin
          last_beat_cycle[issued] = cycle;
          issued = issued + 1;
          beat = -1;
        end else begin
          beat = beat + 1;
        end
      end else if (issued < DWELLS && st_cmd_free) begin
        // the command after the gap waits until the lane is idle
        if (issued == pause_before && (started < issued || st_busy || wipe_valid || sum_valid || pb_valid)) begin
          hold_off = 0;
        end else if (hold_off < (issued % 3) * 7) begin
          hold_off = hold_off + 1;
        end else begin
          hold_off = 0;
          beat = 0;
        end
      end
    end
  end

  // SNAPSHOT WORDS
  int errors = 0;
  int feeding = -1;
  int feed_word = 0;

  always @(negedge clk) begin
    snap_word_valid <= 1'b0;
    snap_word       <= 32'h0;
    if (dwell_start) begin
      dwells[started].start = cycle;
      if (dwell_prn != 6'(dwells[started].prn) || dwell_code_phase != 12'(dwells[started].phase)
          || dwell_doppler != dwells[started].doppler || dwell_tag != 8'(dwells[started].tag)) begin
        $error("dwell %0d started with the wrong parameters", started);
        errors++;
      end
      if (started > 0 && started != pause_before && cycle - dwells[started-1].start != 1024) begin
        $error("dwell %0d started %0d cycles after the one before, not 1024", started, cycle - dwells[started-1].start);
        errors++;
      end
      if (started == 0 || started == pause_before) begin
        if (cycle - last_beat_cycle[started] != steps_for(dwells[started].phase) + 2) begin
          $error("idle dwell %0d started %0d cycles after its last beat, expected %0d", started,
                 cycle - last_beat_cycle[started], steps_for(dwells[started].phase) + 2);
          errors++;
        end
      end
      started = started + 1;
    end
    for (int d = 0; d < started; d++) begin
      if ((cycle == dwells[d].start + 4 && st_cmd_free) || (cycle == dwells[d].start + 5 && !st_cmd_free)) begin
        $error("command slot of dwell %0d not freed exactly five cycles after dwell_start", d);
        errors++;
      end
      if (cycle >= dwells[d].start + 4 && cycle < dwells[d].start + 4 + 1024) begin
        snap_word_valid <= 1'b1;
        snap_word       <= dwells[d].words[cycle - dwells[d].start - 4];
      end
    end
  end

  // PARTIAL-SUM STREAM
  int checked = 0;
  int item = 0;
  int block = 0;
  int last_valid = 0;

  always @(negedge clk) begin
    if (rst_n && pb_valid) begin
      int d;
      int b;
      int h;
      int s;
      logic [31:0] expected;
      d = block / 2;
      b = block % 2;
      h = item / 16;
      s = item % 16;
      expected = {16'(dwells[d].expect_i[h][16 * b + s]), 16'(dwells[d].expect_q[h][16 * b + s])};
      if (pb_tag != 8'(dwells[d].tag) || pb_block != 1'(b) || pb_hyp != 5'(h) || pb_seg != 4'(s)) begin
        $error("item %0d of block %0d: tag %h block %0d hyp %0d seg %0d, expected %h %0d %0d %0d",
               item, block, pb_tag, pb_block, pb_hyp, pb_seg, dwells[d].tag, b, h, s);
        errors++;
      end else if (pb_data != expected) begin
        $error("dwell %0d block %0d hyp %0d seg %0d: %h, expected %h", d, b, h, s, pb_data, expected);
        errors++;
      end
      if (item == 0 && cycle != dwells[d].start + 521 + 512 * b + HYPOTHESES) begin
        $error("block %0d began %0d cycles after dwell_start, expected %0d", block, cycle - dwells[d].start,
               521 + 512 * b + HYPOTHESES);
        errors++;
      end
      if (item > 0 && cycle != last_valid + 1) begin
        $error("gap of %0d cycles inside block %0d", cycle - last_valid - 1, block);
        errors++;
      end
      last_valid = cycle;
      checked++;
      item++;
      if (item == SUMS) begin
        item = 0;
        block++;
      end
    end
  end

  // RAM ORDER
  // Every address must be read once between two writes.
  bit filled [SUMS];

  always @(negedge clk) begin
    if (rst_n) begin
      if (ram_read) begin
        if (!filled[ram_read_addr]) begin
          $error("address %0d read without a write since its last read", ram_read_addr);
          errors++;
        end
        filled[ram_read_addr] = 1'b0;
      end
      if (ram_write) begin
        if (filled[ram_write_addr]) begin
          $error("address %0d written again before it was read", ram_write_addr);
          errors++;
        end
        filled[ram_write_addr] = 1'b1;
      end
    end
  end

  // RUN
  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    wait (block == 2 * DWELLS || cycle > 20000);
    repeat (10) @(negedge clk);
    for (int a = 0; a < SUMS; a++) begin
      if (filled[a]) begin
        $error("address %0d was written and never read", a);
        errors++;
      end
    end
    if (block != 2 * DWELLS) begin
      $error("only %0d of %0d blocks came out", block, 2 * DWELLS);
      errors++;
    end
    $display("HYPOTHESES %0d seed %0d: %0d dwells (phases %0d %0d %0d), %0d partial sums checked, %0d errors, %0d cycles",
             HYPOTHESES, SEED, started, dwells[4].phase, dwells[6].prn, dwells[7].phase, checked, errors, cycle);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $fatal(1, "FAIL");
    end
    $finish;
  end

endmodule
