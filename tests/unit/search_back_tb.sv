// Unit testbench of the lane's transform, power sums and peak.
module search_back_tb;

  parameter int HYPOTHESES = 16;
  parameter int SEED = 1;

  localparam int ADDR_WIDTH = (HYPOTHESES > 16) ? 9 : 8;
  localparam int DWELLS = 12;
  localparam int RESET_DWELL = 9;
  localparam longint BIN_LIMIT = 15826944;

  // CLOCK AND DUT
  logic clk = 1'b0;
  logic rst_n;

  always #4.3475 clk = ~clk;

  logic                  pb_valid = 1'b0;
  logic [31:0]           pb_data = '0;
  logic [4:0]            pb_hyp = '0;
  logic [3:0]            pb_seg = '0;
  logic                  pb_block = 1'b0;
  logic [7:0]            pb_tag = '0;
  logic [3:0]            mag_shift = 4'd4;

  logic                  bin_valid;
  logic signed [24:0]    bin_re;
  logic signed [24:0]    bin_im;
  logic [4:0]            bin_hyp;
  logic [3:0]            bin_k;
  logic                  bin_block;
  logic [7:0]            bin_tag;

  logic                  ram_write;
  logic [ADDR_WIDTH-1:0] ram_write_addr;
  logic [15:0]           ram_wdata;
  logic                  ram_read;
  logic [ADDR_WIDTH-1:0] ram_read_addr;
  logic [15:0]           ram_rdata;

  logic                  cell_valid;
  logic [15:0]           cell_power;
  logic [4:0]            cell_hyp;
  logic [3:0]            cell_k;
  logic                  cell_last;

  logic                  pk_valid;
  logic [15:0]           pk_power;
  logic [4:0]            pk_phase;
  logic [3:0]            pk_bin;

  fft16 u_fft16 (
    .clk       (clk),
    .rst_n     (rst_n),
    .pb_valid  (pb_valid),
    .pb_data   (pb_data),
    .pb_hyp    (pb_hyp),
    .pb_seg    (pb_seg),
    .pb_block  (pb_block),
    .pb_tag    (pb_tag),
    .bin_valid (bin_valid),
    .bin_re    (bin_re),
    .bin_im    (bin_im),
    .bin_hyp   (bin_hyp),
    .bin_k     (bin_k),
    .bin_block (bin_block),
    .bin_tag   (bin_tag)
  );

  power_accumulator #(.HYPOTHESES(HYPOTHESES)) u_power_accumulator (
    .clk            (clk),
    .rst_n          (rst_n),
    .mag_shift      (mag_shift),
    .bin_valid      (bin_valid),
    .bin_re         (bin_re),
    .bin_im         (bin_im),
    .bin_hyp        (bin_hyp),
    .bin_k          (bin_k),
    .bin_block      (bin_block),
    .ram_write      (ram_write),
    .ram_write_addr (ram_write_addr),
    .ram_wdata      (ram_wdata),
    .ram_read       (ram_read),
    .ram_read_addr  (ram_read_addr),
    .ram_rdata      (ram_rdata),
    .cell_valid     (cell_valid),
    .cell_power     (cell_power),
    .cell_hyp       (cell_hyp),
    .cell_k         (cell_k),
    .cell_last      (cell_last)
  );

  if (HYPOTHESES > 16) begin : g_deep
    sram_2p_512x16 u_power_ram (
      .clk        (clk),
      .write      (ram_write),
      .write_addr (ram_write_addr),
      .wdata      (ram_wdata),
      .read       (ram_read),
      .read_addr  (ram_read_addr),
      .rdata      (ram_rdata)
    );
  end else begin : g_shallow
    sram_2p_256x16 u_power_ram (
      .clk        (clk),
      .write      (ram_write),
      .write_addr (ram_write_addr),
      .wdata      (ram_wdata),
      .read       (ram_read),
      .read_addr  (ram_read_addr),
      .rdata      (ram_rdata)
    );
  end

  peak_detect u_peak_detect (
    .clk        (clk),
    .rst_n      (rst_n),
    .cell_valid (cell_valid),
    .cell_power (cell_power),
    .cell_hyp   (cell_hyp),
    .cell_k     (cell_k),
    .cell_last  (cell_last),
    .pk_valid   (pk_valid),
    .pk_power   (pk_power),
    .pk_phase   (pk_phase),
    .pk_bin     (pk_bin)
  );

  // REFERENCE
  // Rounded 128 cos(2 pi m / 16) for m = 0 to 4, from the specification.
  int cosine_table [5] = '{128, 118, 91, 49, 0};

  function automatic int cosine(input int m);
    int r;
    r = ((m % 16) + 16) % 16;
    if (r > 8) begin
      r = 16 - r;
    end
    return (r <= 4) ? cosine_table[r] : -cosine_table[8 - r];
  endfunction

  // (re, im) times (-j)^p
  function automatic void turn(input longint re, input longint im, input int p,
                               output longint out_re, output longint out_im);
    case (p % 4)
      0: begin out_re = re;  out_im = im;  end
      1: begin out_re = im;  out_im = -re; end
      2: begin out_re = -re; out_im = -im; end
      default: begin out_re = -im; out_im = re; end
    endcase
  endfunction

  // The radix-4 by radix-4 definition, evaluated directly.
  function automatic void transform(input int x_re [16], input int x_im [16],
                                    output longint bin_out_re [16], output longint bin_out_im [16]);
    longint y_re [4][4];
    longint y_im [4][4];
    longint z_re [4][4];
    longint z_im [4][4];
    longint t_re;
    longint t_im;
    longint a;
    longint b;
    for (int n2 = 0; n2 < 4; n2++) begin
      for (int k1 = 0; k1 < 4; k1++) begin
        y_re[n2][k1] = 0;
        y_im[n2][k1] = 0;
        for (int n1 = 0; n1 < 4; n1++) begin
          turn(x_re[4*n1 + n2], x_im[4*n1 + n2], n1 * k1, a, b);
          y_re[n2][k1] += a;
          y_im[n2][k1] += b;
        end
        t_re = cosine(n2 * k1);
        t_im = -cosine(n2 * k1 - 4);
        z_re[n2][k1] = t_re * y_re[n2][k1] - t_im * y_im[n2][k1];
        z_im[n2][k1] = t_re * y_im[n2][k1] + t_im * y_re[n2][k1];
      end
    end
    for (int k1 = 0; k1 < 4; k1++) begin
      for (int k2 = 0; k2 < 4; k2++) begin
        bin_out_re[k1 + 4*k2] = 0;
        bin_out_im[k1 + 4*k2] = 0;
        for (int n2 = 0; n2 < 4; n2++) begin
          turn(z_re[n2][k1], z_im[n2][k1], n2 * k2, a, b);
          bin_out_re[k1 + 4*k2] += a;
          bin_out_im[k1 + 4*k2] += b;
        end
      end
    end
  endfunction

  function automatic longint magnitude(input longint re, input longint im, input int shift);
    longint sum;
    sum = ((re < 0) ? -re : re) + ((im < 0) ? -im : im);
    sum = sum >>> shift;
    return (sum > 65535) ? 65535 : sum;
  endfunction

  function automatic int cell_index(input int dwell, input int block, input int h, input int k);
    return ((dwell * 2 + block) * 32 + h) * 16 + k;
  endfunction

  longint expected_re [int];
  longint expected_im [int];
  longint expected_magnitude [int];
  longint expected_power [int];
  longint peak_power [DWELLS];
  int     peak_phase [DWELLS];
  int     peak_bin [DWELLS];
  int     dwell_shift [DWELLS] = '{8, 0, 7, 9, 7, 9, 15, 6, 7, 7, 9, 5};
  int     bins_seen [int];
  int     peaks_seen [DWELLS];
  int     errors = 0;
  longint largest_bin = 0;
  int     saturated_magnitudes = 0;
  int     saturated_powers = 0;
  int     ties = 0;

  // STIMULUS
  int sample_re [16];
  int sample_im [16];
  int dwell_re [2][32][16];
  int dwell_im [2][32][16];

  function automatic int uniform(input int low, input int high);
    return low + int'($urandom_range(high - low));
  endfunction

  // Partial sums that drive Re X[k] to its bound, taken from the
  // definition's response to each single input.
  task automatic worst_case(input int k);
    int unit_re [16];
    int unit_im [16];
    longint response_re [16];
    longint response_im [16];
    for (int n = 0; n < 16; n++) begin
      unit_re = '{default: 0};
      unit_im = '{default: 0};
      unit_re[n] = 1;
      transform(unit_re, unit_im, response_re, response_im);
      sample_re[n] = (response_re[k] < 0) ? -6144 : 6144;
      unit_re[n] = 0;
      unit_im[n] = 1;
      transform(unit_re, unit_im, response_re, response_im);
      sample_im[n] = (response_re[k] < 0) ? -6144 : 6144;
    end
  endtask

  // Tones in bins k and l with some noise, within the partial-sum range.
  task automatic tones(input int k, input int l, input int amplitude, input int noise);
    for (int n = 0; n < 16; n++) begin
      sample_re[n] = (amplitude * (cosine(n * k) + cosine(n * l))) / 128 + uniform(-noise, noise);
      sample_im[n] = (amplitude * (cosine(n * k - 4) + cosine(n * l - 4))) / 128 + uniform(-noise, noise);
    end
  endtask

  task automatic make_dwell(input int dwell);
    int tie_bin;
    tie_bin = uniform(0, 15);
    for (int b = 0; b < 2; b++) begin
      for (int h = 0; h < HYPOTHESES; h++) begin
        case (dwell)
          1: begin
            for (int n = 0; n < 16; n++) begin
              sample_re[n] = ($urandom_range(1) != 0) ? 6144 : -6144;
              sample_im[n] = ($urandom_range(1) != 0) ? 6144 : -6144;
            end
          end
          2, 3: begin
            worst_case((h + b + dwell) % 16);
          end
          4: begin
            // bins 8 and 1 saturate alone, and bin 8 is sent first
            if (h == 5) begin
              tones(1, 8, 3000, 0);
            end else begin
              tones(uniform(0, 15), uniform(0, 15), 500, 200);
            end
          end
          5: begin
            // the same tone in two hypotheses gives equal cells
            if (h == 3 || h == HYPOTHESES - 2) begin
              tones(tie_bin, tie_bin, 2700, 0);
            end else begin
              tones(uniform(0, 15), uniform(0, 15), 700, 300);
            end
          end
          default: begin
            for (int n = 0; n < 16; n++) begin
              sample_re[n] = uniform(-6144, 6144);
              sample_im[n] = uniform(-6144, 6144);
            end
          end
        endcase
        dwell_re[b][h] = sample_re;
        dwell_im[b][h] = sample_im;
      end
    end
  endtask

  task automatic expect_dwell(input int dwell);
    longint out_re [16];
    longint out_im [16];
    longint power;
    longint best;
    int     best_address;
    int     index;
    best = -1;
    best_address = 0;
    for (int b = 0; b < 2; b++) begin
      for (int h = 0; h < HYPOTHESES; h++) begin
        transform(dwell_re[b][h], dwell_im[b][h], out_re, out_im);
        for (int k = 0; k < 16; k++) begin
          index = cell_index(dwell, b, h, k);
          expected_re[index] = out_re[k];
          expected_im[index] = out_im[k];
          expected_magnitude[index] = magnitude(out_re[k], out_im[k], dwell_shift[dwell]);
          if (expected_magnitude[index] == 65535) begin
            saturated_magnitudes++;
          end
          if (out_re[k] > largest_bin) begin
            largest_bin = out_re[k];
          end
          if (b == 1) begin
            power = expected_magnitude[cell_index(dwell, 0, h, k)] + expected_magnitude[index];
            if (power > 65535) begin
              power = 65535;
              saturated_powers++;
            end
            expected_power[index] = power;
            if (power == best) begin
              ties++;
            end
            if (power > best) begin
              best = power;
              best_address = 16 * h + k;
            end
          end
        end
      end
    end
    peak_power[dwell] = best;
    peak_phase[dwell] = best_address / 16;
    peak_bin[dwell] = best_address % 16;
  endtask

  task automatic send_block(input int dwell, input int b, input int most_gap);
    for (int h = 0; h < HYPOTHESES; h++) begin
      for (int s = 0; s < 16; s++) begin
        pb_valid <= 1'b1;
        pb_data <= {16'(dwell_re[b][h][s]), 16'(dwell_im[b][h][s])};
        pb_hyp <= 5'(h);
        pb_seg <= 4'(s);
        pb_block <= 1'(b);
        pb_tag <= 8'(dwell);
        @(posedge clk);
      end
      pb_valid <= 1'b0;
      repeat (uniform(0, most_gap)) @(posedge clk);
    end
    pb_valid <= 1'b0;
  endtask

  // CHECKS
  typedef struct {
    int dwell;
    int block;
    int h;
    int k;
  } cell_t;

  cell_t  in_flight [$];
  longint cycle = 0;
  longint last_read_cycle = -100;
  int     last_dwell = -1;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge clk) begin
    if (rst_n && bin_valid) begin
      int index;
      index = cell_index(int'(bin_tag), int'(bin_block), int'(bin_hyp), int'(bin_k));
      if (!expected_re.exists(index)) begin
        $display("ERROR unexpected bin dwell %0d block %0d h %0d k %0d", bin_tag, bin_block, bin_hyp, bin_k);
        errors++;
      end else if (bin_re != 25'(expected_re[index]) || bin_im != 25'(expected_im[index])) begin
        $display("ERROR bin dwell %0d block %0d h %0d k %0d: %0d %0d, expected %0d %0d",
                 bin_tag, bin_block, bin_hyp, bin_k, bin_re, bin_im, expected_re[index], expected_im[index]);
        errors++;
      end
      bins_seen[index] = bins_seen.exists(index) ? bins_seen[index] + 1 : 1;
      in_flight.push_back('{int'(bin_tag), int'(bin_block), int'(bin_hyp), int'(bin_k)});
    end

    if (rst_n && (ram_write || cell_valid)) begin
      cell_t entry;
      int    index;
      if (in_flight.size() == 0) begin
        $display("ERROR power RAM access with no bin behind it");
        errors++;
      end else begin
        entry = in_flight.pop_front();
        index = cell_index(entry.dwell, entry.block, entry.h, entry.k);
        if (ram_write && (entry.block != 0 || ram_wdata != 16'(expected_magnitude[index])
                          || ram_write_addr != ADDR_WIDTH'(16 * entry.h + entry.k))) begin
          $display("ERROR magnitude dwell %0d h %0d k %0d: %0d at %0d, expected %0d",
                   entry.dwell, entry.h, entry.k, ram_wdata, ram_write_addr, expected_magnitude[index]);
          errors++;
        end
        if (cell_valid && (entry.block != 1 || cell_power != 16'(expected_power[index])
                           || cell_hyp != 5'(entry.h) || cell_k != 4'(entry.k))) begin
          $display("ERROR power dwell %0d h %0d k %0d: %0d, expected %0d",
                   entry.dwell, entry.h, entry.k, cell_power, expected_power[index]);
          errors++;
        end
        if (cell_valid && cell_last) begin
          last_dwell = entry.dwell;
        end
      end
    end

    // The RAM takes the read at this edge; the peak registers load two
    // edges later, so pk_valid is first seen here three edges later.
    if (rst_n && ram_read && ram_read_addr == ADDR_WIDTH'(16 * (HYPOTHESES - 1) + 15)) begin
      last_read_cycle = cycle;
    end

    if (rst_n && pk_valid) begin
      if (cycle - last_read_cycle != 3) begin
        $display("ERROR peak %0d cycles after the last read, expected 2", cycle - last_read_cycle - 1);
        errors++;
      end
      if (last_dwell < 0 || last_dwell >= DWELLS) begin
        $display("ERROR peak with no dwell");
        errors++;
      end else begin
        peaks_seen[last_dwell]++;
        if (pk_power != 16'(peak_power[last_dwell]) || pk_phase != 5'(peak_phase[last_dwell])
            || pk_bin != 4'(peak_bin[last_dwell])) begin
          $display("ERROR peak dwell %0d: power %0d h %0d k %0d, expected %0d h %0d k %0d",
                   last_dwell, pk_power, pk_phase, pk_bin,
                   peak_power[last_dwell], peak_phase[last_dwell], peak_bin[last_dwell]);
          errors++;
        end else begin
          $display("peak dwell %0d: power %0d h %0d k %0d at cycle %0d", last_dwell, pk_power, pk_phase, pk_bin, cycle);
        end
      end
    end
  end

  // SEQUENCE
  initial begin
    rst_n = 1'b0;
    void'($urandom(SEED));
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);

    for (int d = 0; d < DWELLS; d++) begin
      make_dwell(d);
      expect_dwell(d);
      mag_shift <= 4'(dwell_shift[d]);
      @(posedge clk);
      send_block(d, 0, (d % 3 == 0) ? 0 : 4);
      repeat (uniform(0, 3) * (d % 2) * 7) @(posedge clk);
      if (d == RESET_DWELL) begin
        fork
          send_block(d, 1, 2);
          begin
            repeat (HYPOTHESES * 8) @(posedge clk);
            @(negedge clk);
            rst_n = 1'b0;
            repeat (3) @(negedge clk);
            rst_n = 1'b1;
          end
        join_any
        disable fork;
        pb_valid <= 1'b0;
        in_flight.delete();
        last_dwell = -1;
      end else begin
        send_block(d, 1, (d % 3 == 1) ? 0 : 3);
      end
      // the next shift must not reach bins still in the pipeline
      repeat (60) @(posedge clk);
    end

    repeat (20) @(posedge clk);

    for (int d = 0; d < DWELLS; d++) begin
      if (peaks_seen[d] != ((d == RESET_DWELL) ? 0 : 1)) begin
        $display("ERROR dwell %0d gave %0d peaks", d, peaks_seen[d]);
        errors++;
      end
      if (d == RESET_DWELL) begin
        continue;
      end
      for (int b = 0; b < 2; b++) begin
        for (int h = 0; h < HYPOTHESES; h++) begin
          for (int k = 0; k < 16; k++) begin
            if (!bins_seen.exists(cell_index(d, b, h, k)) || bins_seen[cell_index(d, b, h, k)] != 1) begin
              $display("ERROR dwell %0d block %0d h %0d k %0d not seen once", d, b, h, k);
              errors++;
            end
          end
        end
      end
    end

    $display("HYPOTHESES %0d: largest Re X %0d of %0d, %0d magnitudes and %0d powers saturated, %0d ties",
             HYPOTHESES, largest_bin, BIN_LIMIT, saturated_magnitudes, saturated_powers, ties);
    if (largest_bin != BIN_LIMIT) begin
      $display("ERROR the bound on Re X was not reached");
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "FAIL %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

endmodule
