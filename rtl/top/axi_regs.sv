// AXI4-Lite register file with the core-clock copy of its configuration.
module axi_regs (
  input  logic        ctl_clk,
  input  logic        ctl_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [11:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        irq,

  output logic        search_enable,
  output logic [3:0]  lane_enable,
  output logic [31:0] if_step,
  output logic [7:0]  quant_threshold,
  output logic [3:0]  quant_mag_shift,
  output logic [10:0] snap_length,
  output logic [15:0] threshold,
  output logic [17:0] frame_period,
  output logic [11:0] code_base,
  output logic [7:0]  doppler_base,
  output logic [15:0] jerk,
  output logic [15:0] code_rate,
  output logic [15:0] sched_mask,
  output logic [31:0] timestamp_start,
  output logic        if_step_written,
  output logic        quant_written,
  output logic        snap_length_written,

  output logic        align_restart,
  output logic        sat_write_request,
  output logic        sat_read_request,
  output logic        result_pop,
  output logic [10:0] error_clear,
  output logic [7:0]  sat_addr,
  output logic [63:0] sat_wdata,

  input  logic [3:0]  lane_active,
  input  logic [3:0]  lane_dead,
  input  logic [3:0]  lane_nomark,
  input  logic        aligned,
  input  logic [3:0]  st_overflow,
  input  logic [3:0]  st_underflow,
  input  logic        queue_nonempty,
  input  logic        queue_full,
  input  logic        queue_overflow,
  input  logic [6:0]  result_count,
  input  logic [63:0] result_head,
  input  logic        search_busy,
  input  logic [31:0] dwell_count,
  input  logic [31:0] cycle_count,
  input  logic [31:0] snap_end_word,
  input  logic        sat_busy,
  input  logic [63:0] sat_rdata,
  input  logic [4:0]  ho_credits,
  input  logic        credit_overflow,
  input  logic        record_dropped,
  input  logic [31:0] epoch_count,
  input  logic [31:0] ho_count,
  input  logic [31:0] timestamp
);

  // REGISTER MAP, WORD INDEX
  localparam logic [9:0] ADDR_ID           = 10'h000;
  localparam logic [9:0] ADDR_CONTROL      = 10'h001;
  localparam logic [9:0] ADDR_STATUS       = 10'h002;
  localparam logic [9:0] ADDR_ERROR        = 10'h003;
  localparam logic [9:0] ADDR_IF_STEP      = 10'h004;
  localparam logic [9:0] ADDR_QUANT        = 10'h005;
  localparam logic [9:0] ADDR_SNAP_LENGTH  = 10'h006;
  localparam logic [9:0] ADDR_THRESHOLD    = 10'h007;
  localparam logic [9:0] ADDR_FRAME_PERIOD = 10'h008;
  localparam logic [9:0] ADDR_WINDOW       = 10'h009;
  localparam logic [9:0] ADDR_GROWTH       = 10'h00A;
  localparam logic [9:0] ADDR_SCHED_MASK   = 10'h00B;
  localparam logic [9:0] ADDR_DWELL_COUNT  = 10'h00C;
  localparam logic [9:0] ADDR_CYCLE_COUNT  = 10'h00D;
  localparam logic [9:0] ADDR_EPOCH_COUNT  = 10'h00E;
  localparam logic [9:0] ADDR_TIMESTAMP    = 10'h00F;
  localparam logic [9:0] ADDR_SAT_ADDR     = 10'h010;
  localparam logic [9:0] ADDR_SAT_WDATA_LO = 10'h011;
  localparam logic [9:0] ADDR_SAT_WDATA_HI = 10'h012;
  localparam logic [9:0] ADDR_SAT_CMD      = 10'h013;
  localparam logic [9:0] ADDR_SAT_RDATA_LO = 10'h014;
  localparam logic [9:0] ADDR_SAT_RDATA_HI = 10'h015;
  localparam logic [9:0] ADDR_RESULT_COUNT = 10'h018;
  localparam logic [9:0] ADDR_RESULT_LO    = 10'h019;
  localparam logic [9:0] ADDR_RESULT_HI    = 10'h01A;
  localparam logic [9:0] ADDR_HO_COUNT     = 10'h01C;
  localparam logic [9:0] ADDR_SNAP_END     = 10'h01D;
  localparam logic [9:0] ADDR_TIMESTAMP_START = 10'h01E;

  localparam logic [31:0] ID_VALUE = 32'h4B524131;

  // Strobe bits of the configuration registers that have a core copy
  localparam int LOAD_CONTROL      = 0;
  localparam int LOAD_IF_STEP      = 1;
  localparam int LOAD_QUANT        = 2;
  localparam int LOAD_SNAP_LENGTH  = 3;
  localparam int LOAD_THRESHOLD    = 4;
  localparam int LOAD_FRAME_PERIOD = 5;
  localparam int LOAD_WINDOW       = 6;
  localparam int LOAD_GROWTH       = 7;
  localparam int LOAD_SCHED_MASK   = 8;
  localparam int LOAD_TIMESTAMP_START = 9;
  localparam int LOAD_COUNT = 10;

  // CTL DOMAIN STATE
  logic        aw_held;
  logic        w_held;
  logic        ar_held;
  logic [9:0]  write_index;
  logic [9:0]  read_index;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        config_live;  // low in ctl reset and its first cycle after
  logic [LOAD_COUNT-1:0] config_write;
  logic        config_reload;
  logic        core_reload_seen;

  logic        reg_search_enable;
  logic        reg_irq_enable;
  logic [3:0]  reg_lane_enable;
  logic [31:0] reg_if_step;
  logic [7:0]  reg_quant_threshold;
  logic [3:0]  reg_quant_mag_shift;
  logic [10:0] reg_snap_length;
  logic [15:0] reg_threshold;
  logic [17:0] reg_frame_period;
  logic [11:0] reg_code_base;
  logic [7:0]  reg_doppler_base;
  logic [15:0] reg_jerk;
  logic [15:0] reg_code_rate;
  logic [15:0] reg_sched_mask;
  logic [31:0] reg_timestamp_start;

  logic        align_command;
  logic        sat_write_command;
  logic        sat_read_command;
  logic        pop_command;
  logic        clear_command;

  logic        aw_accept;
  logic        w_accept;
  logic        ar_accept;
  logic        write_now;
  logic        read_now;
  logic        aw_held_next;
  logic        w_held_next;
  logic        ar_held_next;
  logic        bvalid_next;
  logic        rvalid_next;
  logic [31:0] byte_mask;
  logic [31:0] write_old;
  logic [31:0] write_merged;
  logic [31:0] read_value;
  logic        read_mapped;
  logic        write_mapped;

  // CORE DOMAIN STATE
  logic        core_reload;
  logic [4:0]  command_seen;
  logic [10:0] error_flags;
  logic [10:0] error_events;
  logic        clear_event;
  logic [LOAD_COUNT-1:0] copy_write;
  logic        copy_reload;
  logic [LOAD_COUNT-1:0] copy_load;

  // AXI HANDSHAKES
  assign aw_accept = axi_awvalid & axi_awready;
  assign w_accept = axi_wvalid & axi_wready;
  assign ar_accept = axi_arvalid & axi_arready;
  assign write_now = aw_held & w_held & ~axi_bvalid;
  assign read_now = ar_held & ~axi_rvalid;

  assign aw_held_next = (aw_held | aw_accept) & ~write_now;
  assign w_held_next = (w_held | w_accept) & ~write_now;
  assign bvalid_next = write_now | (axi_bvalid & ~axi_bready);
  assign ar_held_next = (ar_held | ar_accept) & ~read_now;
  assign rvalid_next = read_now | (axi_rvalid & ~axi_rready);

  always_ff @(posedge ctl_clk or negedge ctl_rst_n) begin
    if (!ctl_rst_n) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      ar_held <= 1'b0;
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_arready <= 1'b0;
      axi_bvalid <= 1'b0;
      axi_bresp <= 2'b00;
      axi_rvalid <= 1'b0;
      axi_rresp <= 2'b00;
      axi_rdata <= '0;
    end else begin
      aw_held <= aw_held_next;
      w_held <= w_held_next;
      ar_held <= ar_held_next;
      axi_awready <= ~aw_held_next & ~bvalid_next;
      axi_wready <= ~w_held_next & ~bvalid_next;
      axi_arready <= ~ar_held_next & ~rvalid_next;
      axi_bvalid <= bvalid_next;
      axi_rvalid <= rvalid_next;
      if (write_now) begin
        axi_bresp <= write_mapped ? 2'b00 : 2'b10;
      end
      if (read_now) begin
        axi_rdata <= read_mapped ? read_value : 32'd0;
        axi_rresp <= read_mapped ? 2'b00 : 2'b10;
      end
    end
  end

  always_ff @(posedge ctl_clk) begin
    if (aw_accept) begin
      write_index <= axi_awaddr[11:2];
    end
    if (w_accept) begin
      write_data <= axi_wdata;
      write_strobe <= axi_wstrb;
    end
    if (ar_accept) begin
      read_index <= axi_araddr[11:2];
    end
  end

  // READ MUX
  always_comb begin
    read_mapped = 1'b1;
    read_value = 32'd0;
    case (read_index)
      ADDR_ID:           read_value = ID_VALUE;
      ADDR_CONTROL:      read_value = {24'd0, reg_lane_enable, 2'b00, reg_irq_enable, reg_search_enable};
      ADDR_STATUS:       read_value = {11'd0, ho_credits, search_busy, queue_full, queue_nonempty, aligned, lane_nomark, lane_dead, lane_active};
      ADDR_ERROR:        read_value = {21'd0, error_flags};
      ADDR_IF_STEP:      read_value = reg_if_step;
      ADDR_QUANT:        read_value = {20'd0, reg_quant_mag_shift, reg_quant_threshold};
      ADDR_SNAP_LENGTH:  read_value = {21'd0, reg_snap_length};
      ADDR_THRESHOLD:    read_value = {16'd0, reg_threshold};
      ADDR_FRAME_PERIOD: read_value = {14'd0, reg_frame_period};
      ADDR_WINDOW:       read_value = {8'd0, reg_doppler_base, 4'd0, reg_code_base};
      ADDR_GROWTH:       read_value = {reg_code_rate, reg_jerk};
      ADDR_SCHED_MASK:   read_value = {16'd0, reg_sched_mask};
      ADDR_DWELL_COUNT:  read_value = dwell_count;
      ADDR_CYCLE_COUNT:  read_value = cycle_count;
      ADDR_EPOCH_COUNT:  read_value = epoch_count;
      ADDR_TIMESTAMP:    read_value = timestamp;
      ADDR_SAT_ADDR:     read_value = {24'd0, sat_addr};
      ADDR_SAT_WDATA_LO: read_value = sat_wdata[31:0];
      ADDR_SAT_WDATA_HI: read_value = sat_wdata[63:32];
      ADDR_SAT_CMD:      read_value = {23'd0, sat_busy, 8'd0};
      ADDR_SAT_RDATA_LO: read_value = sat_rdata[31:0];
      ADDR_SAT_RDATA_HI: read_value = sat_rdata[63:32];
      ADDR_RESULT_COUNT: read_value = {25'd0, result_count};
      ADDR_RESULT_LO:    read_value = result_head[31:0];
      ADDR_RESULT_HI:    read_value = result_head[63:32];
      ADDR_HO_COUNT:     read_value = ho_count;
      ADDR_SNAP_END:     read_value = snap_end_word;
      ADDR_TIMESTAMP_START: read_value = reg_timestamp_start;
      default:           read_mapped = 1'b0;
    endcase
  end

  // WRITE DECODE
  assign byte_mask = {{8{write_strobe[3]}}, {8{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};

  always_comb begin
    write_mapped = 1'b1;
    write_old = 32'd0;
    case (write_index)
      ADDR_ID, ADDR_STATUS, ADDR_ERROR, ADDR_SAT_CMD, ADDR_DWELL_COUNT, ADDR_CYCLE_COUNT,
      ADDR_EPOCH_COUNT, ADDR_TIMESTAMP, ADDR_SAT_RDATA_LO, ADDR_SAT_RDATA_HI,
      ADDR_RESULT_COUNT, ADDR_RESULT_LO, ADDR_RESULT_HI, ADDR_HO_COUNT, ADDR_SNAP_END:
                         write_old = 32'd0;
      ADDR_CONTROL:      write_old = {24'd0, reg_lane_enable, 2'b00, reg_irq_enable, reg_search_enable};
      ADDR_IF_STEP:      write_old = reg_if_step;
      ADDR_QUANT:        write_old = {20'd0, reg_quant_mag_shift, reg_quant_threshold};
      ADDR_SNAP_LENGTH:  write_old = {21'd0, reg_snap_length};
      ADDR_THRESHOLD:    write_old = {16'd0, reg_threshold};
      ADDR_FRAME_PERIOD: write_old = {14'd0, reg_frame_period};
      ADDR_WINDOW:       write_old = {8'd0, reg_doppler_base, 4'd0, reg_code_base};
      ADDR_GROWTH:       write_old = {reg_code_rate, reg_jerk};
      ADDR_SCHED_MASK:   write_old = {16'd0, reg_sched_mask};
      ADDR_SAT_ADDR:     write_old = {24'd0, sat_addr};
      ADDR_SAT_WDATA_LO: write_old = sat_wdata[31:0];
      ADDR_SAT_WDATA_HI: write_old = sat_wdata[63:32];
      ADDR_TIMESTAMP_START: write_old = reg_timestamp_start;
      default:           write_mapped = 1'b0;
    endcase
  end

  assign write_merged = (write_old & ~byte_mask) | (write_data & byte_mask);

  // RW REGISTERS
  always_ff @(posedge ctl_clk or negedge ctl_rst_n) begin
    if (!ctl_rst_n) begin
      reg_irq_enable <= 1'b0;
    end else if (write_now && write_index == ADDR_CONTROL) begin
      reg_irq_enable <= write_merged[1];
    end
  end

  // The registers that the core samples have no asynchronous clear. They take
  // their reset values on ctl_clk edges, so an asynchronous ctl reset never
  // changes them between two core edges.
  always_ff @(posedge ctl_clk) begin
    if (!config_live) begin
      reg_search_enable <= 1'b0;
      reg_lane_enable <= 4'hF;
      reg_if_step <= '0;
      reg_quant_threshold <= 8'h18;
      reg_quant_mag_shift <= 4'h4;
      reg_snap_length <= 11'd1024;
      reg_threshold <= 16'hFFFF;
      reg_frame_period <= 18'd32736;
      reg_code_base <= '0;
      reg_doppler_base <= '0;
      reg_jerk <= '0;
      reg_code_rate <= '0;
      reg_sched_mask <= '0;
      reg_timestamp_start <= '0;
      sat_addr <= '0;
      sat_wdata <= '0;
    end else if (write_now) begin
      case (write_index)
        ADDR_CONTROL: begin
          reg_search_enable <= write_merged[0];
          reg_lane_enable <= write_merged[7:4];
        end
        ADDR_IF_STEP: begin
          reg_if_step <= write_merged;
        end
        ADDR_QUANT: begin
          reg_quant_threshold <= write_merged[7:0];
          reg_quant_mag_shift <= write_merged[11:8];
        end
        ADDR_SNAP_LENGTH: begin
          reg_snap_length <= write_merged[10:0];
        end
        ADDR_THRESHOLD: begin
          reg_threshold <= write_merged[15:0];
        end
        ADDR_FRAME_PERIOD: begin
          reg_frame_period <= write_merged[17:0];
        end
        ADDR_WINDOW: begin
          reg_code_base <= write_merged[11:0];
          reg_doppler_base <= write_merged[23:16];
        end
        ADDR_GROWTH: begin
          reg_jerk <= write_merged[15:0];
          reg_code_rate <= write_merged[31:16];
        end
        ADDR_SCHED_MASK: begin
          reg_sched_mask <= write_merged[15:0];
        end
        ADDR_TIMESTAMP_START: begin
          reg_timestamp_start <= write_merged;
        end
        ADDR_SAT_ADDR: begin
          sat_addr <= write_merged[7:0];
        end
        ADDR_SAT_WDATA_LO: begin
          sat_wdata[31:0] <= write_merged;
        end
        ADDR_SAT_WDATA_HI: begin
          sat_wdata[63:32] <= write_merged;
        end
        default: begin
        end
      endcase
    end
  end

  // LOAD STROBES
  // The strobes keep their asynchronous clear, so a strobe whose write met
  // the reset is low again before the core samples it.
  always_ff @(posedge ctl_clk or negedge ctl_rst_n) begin
    if (!ctl_rst_n) begin
      config_live <= 1'b0;
      config_write <= '0;
      config_reload <= 1'b0;
      core_reload_seen <= 1'b0;
      irq <= 1'b0;
    end else begin
      config_live <= 1'b1;
      config_write[LOAD_CONTROL] <= write_now & (write_index == ADDR_CONTROL);
      config_write[LOAD_IF_STEP] <= write_now & (write_index == ADDR_IF_STEP);
      config_write[LOAD_QUANT] <= write_now & (write_index == ADDR_QUANT);
      config_write[LOAD_SNAP_LENGTH] <= write_now & (write_index == ADDR_SNAP_LENGTH);
      config_write[LOAD_THRESHOLD] <= write_now & (write_index == ADDR_THRESHOLD);
      config_write[LOAD_FRAME_PERIOD] <= write_now & (write_index == ADDR_FRAME_PERIOD);
      config_write[LOAD_WINDOW] <= write_now & (write_index == ADDR_WINDOW);
      config_write[LOAD_GROWTH] <= write_now & (write_index == ADDR_GROWTH);
      config_write[LOAD_SCHED_MASK] <= write_now & (write_index == ADDR_SCHED_MASK);
      config_write[LOAD_TIMESTAMP_START] <= write_now & (write_index == ADDR_TIMESTAMP_START);
      core_reload_seen <= core_reload;
      config_reload <= ~config_live | (core_reload_seen & ~core_reload);
      irq <= (queue_nonempty | (|error_flags)) & reg_irq_enable;
    end
  end

  // COMMANDS
  // No asynchronous clear, for the same reason as the registers. In ctl reset
  // the transfer state is clear, so they fall at the next ctl_clk edge.
  always_ff @(posedge ctl_clk) begin
    align_command <= write_now & (write_index == ADDR_CONTROL) & write_strobe[1] & write_data[8];
    sat_write_command <= write_now & (write_index == ADDR_SAT_CMD) & write_strobe[0] & write_data[0];
    sat_read_command <= write_now & (write_index == ADDR_SAT_CMD) & write_strobe[0] & write_data[1];
    pop_command <= read_now & (read_index == ADDR_RESULT_HI);
    clear_command <= write_now & (write_index == ADDR_ERROR);
  end

  // CORE COPY
  // Each load enable samples its strobe at the core edge in the middle of the
  // strobe's ctl_clk cycle, and the copy loads at the ctl_clk edge after it.
  // Only that one register can see a ctl reset asserted at that edge, so the
  // copy is taken whole or not at all. Write strobes are never high together,
  // and the reload has an enable of its own.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_reload <= 1'b1;
      copy_write <= '0;
      copy_reload <= 1'b0;
    end else begin
      core_reload <= 1'b0;
      copy_write <= config_write & ~copy_write;
      copy_reload <= config_reload & ~copy_reload;
    end
  end

  assign copy_load = copy_write | {LOAD_COUNT{copy_reload}};
  assign if_step_written = copy_load[LOAD_IF_STEP];
  assign quant_written = copy_load[LOAD_QUANT];
  assign snap_length_written = copy_load[LOAD_SNAP_LENGTH];

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      search_enable <= 1'b0;
      lane_enable <= 4'hF;
      if_step <= '0;
      quant_threshold <= 8'h18;
      quant_mag_shift <= 4'h4;
      snap_length <= 11'd1024;
      threshold <= 16'hFFFF;
      frame_period <= 18'd32736;
      code_base <= '0;
      doppler_base <= '0;
      jerk <= '0;
      code_rate <= '0;
      sched_mask <= '0;
      timestamp_start <= '0;
    end else begin
      if (copy_load[LOAD_CONTROL]) begin
        search_enable <= reg_search_enable;
        lane_enable <= reg_lane_enable;
      end
      if (copy_load[LOAD_IF_STEP]) begin
        if_step <= reg_if_step;
      end
      if (copy_load[LOAD_QUANT]) begin
        quant_threshold <= reg_quant_threshold;
        quant_mag_shift <= reg_quant_mag_shift;
      end
      if (copy_load[LOAD_SNAP_LENGTH]) begin
        snap_length <= reg_snap_length;
      end
      if (copy_load[LOAD_THRESHOLD]) begin
        threshold <= reg_threshold;
      end
      if (copy_load[LOAD_FRAME_PERIOD]) begin
        frame_period <= reg_frame_period;
      end
      if (copy_load[LOAD_WINDOW]) begin
        code_base <= reg_code_base;
        doppler_base <= reg_doppler_base;
      end
      if (copy_load[LOAD_GROWTH]) begin
        jerk <= reg_jerk;
        code_rate <= reg_code_rate;
      end
      if (copy_load[LOAD_SCHED_MASK]) begin
        sched_mask <= reg_sched_mask;
      end
      if (copy_load[LOAD_TIMESTAMP_START]) begin
        timestamp_start <= reg_timestamp_start;
      end
    end
  end

  // COMMAND EDGES
  // The edge registers reset to 1, so a command that starts in core reset is dropped.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      command_seen <= '1;
    end else begin
      command_seen <= {clear_command, pop_command, sat_read_command, sat_write_command, align_command};
    end
  end

  assign align_restart = align_command & ~command_seen[0];
  assign sat_write_request = sat_write_command & ~command_seen[1];
  assign sat_read_request = sat_read_command & ~command_seen[2];
  assign result_pop = pop_command & ~command_seen[3];
  assign clear_event = clear_command & ~command_seen[4];
  // The mask is the held write data, which stays until the next write data is accepted
  assign error_clear = write_data[10:0] & byte_mask[10:0] & {11{clear_event}};

  // ERROR FLAGS
  // Every source but the handover's credit overflow is a one-cycle event. That
  // flag is cleared by error_clear[9] too, and a credit overflow in the cycle
  // of the clear keeps it high, so it sets bit 9 again in the next cycle.
  assign error_events = {record_dropped, credit_overflow & ~error_clear[9], queue_overflow, st_underflow, st_overflow};

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      error_flags <= '0;
    end else begin
      error_flags <= (error_flags & ~error_clear) | error_events;
    end
  end

endmodule
