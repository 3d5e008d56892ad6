// Code and Doppler half-widths of a satellite's search window.
module window_planner (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        plan_start,
  input  logic [31:0] epoch_count,
  input  logic [31:0] dropout_epoch,
  input  logic [11:0] code_base,
  input  logic [7:0]  doppler_base,
  input  logic [15:0] jerk,
  input  logic [15:0] code_rate,

  output logic        plan_done,
  output logic [10:0] code_half_width,
  output logic [7:0]  doppler_half_width
);

  typedef enum logic [2:0] {
    IDLE,
    SQUARE,
    JERK,
    DOPPLER,
    CODE,
    WIDTH
  } state_t;

  state_t      state;
  logic [11:0] dropout;
  logic [23:0] multiplicand;
  logic [23:0] product_high;
  logic [15:0] product_low;
  logic [3:0]  step;

  logic [31:0] elapsed;
  logic [11:0] dropout_limited;
  logic [24:0] partial_sum;
  logic [39:0] product_next;
  logic        last_step;
  logic [24:0] doppler_sum;
  logic [20:0] code_sum;

  // DROPOUT
  // A dropout epoch after the epoch count gives 0, not the 4,095 that the wrapped difference would.
  assign elapsed = epoch_count - dropout_epoch;

  always_comb begin
    if (elapsed[31]) begin
      dropout_limited = 12'd0;
    end else if (elapsed[30:12] != 19'd0) begin
      dropout_limited = 12'd4095;
    end else begin
      dropout_limited = elapsed[11:0];
    end
  end

  // SHIFT AND ADD STEP
  assign partial_sum = {1'b0, product_high} + (product_low[0] ? {1'b0, multiplicand} : 25'd0);
  assign product_next = {partial_sum, product_low[15:1]};
  assign last_step = step == 4'd15;

  // SATURATED WIDTHS
  assign doppler_sum = {1'b0, product_high} + {17'd0, doppler_base};
  assign code_sum = {9'd0, code_base} + {1'b0, product_high[11:0], product_low[15:8]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      step <= '0;
      plan_done <= 1'b0;
      code_half_width <= '0;
      doppler_half_width <= '0;
    end else begin
      plan_done <= 1'b0;
      step <= (state == SQUARE || state == JERK || state == CODE) ? step + 4'd1 : 4'd0;
      case (state)
        IDLE: begin
          if (plan_start) begin
            state <= SQUARE;
          end
        end
        SQUARE: begin
          if (last_step) begin
            state <= JERK;
          end
        end
        JERK: begin
          if (last_step) begin
            state <= DOPPLER;
          end
        end
        DOPPLER: begin
          doppler_half_width <= (doppler_sum > 25'd255) ? 8'd255 : doppler_sum[7:0];
          state <= CODE;
        end
        CODE: begin
          if (last_step) begin
            state <= WIDTH;
          end
        end
        WIDTH: begin
          code_half_width <= (code_sum > 21'd2046) ? 11'd2046 : code_sum[10:0];
          plan_done <= 1'b1;
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // MULTIPLIER DATAPATH
  always_ff @(posedge clk) begin
    case (state)
      IDLE: begin
        dropout <= dropout_limited;
        multiplicand <= {12'd0, dropout_limited};
        product_high <= '0;
        product_low <= {4'd0, dropout_limited};
      end
      SQUARE: begin
        if (last_step) begin
          multiplicand <= product_next[23:0];
          product_high <= '0;
          product_low <= jerk;
        end else begin
          {product_high, product_low} <= product_next;
        end
      end
      DOPPLER: begin
        multiplicand <= {12'd0, dropout};
        product_high <= '0;
        product_low <= code_rate;
      end
      JERK, CODE: begin
        {product_high, product_low} <= product_next;
      end
      default: begin
      end
    endcase
  end

endmodule
