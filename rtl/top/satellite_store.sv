// Arbiter for the one port of the satellite state RAM.
module satellite_store (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        aid_write_valid,
  input  logic [7:0]  aid_write_addr,
  input  logic [63:0] aid_write_data,
  output logic        aid_write_grant,

  input  logic        sched_read_valid,
  input  logic [7:0]  sched_read_addr,
  output logic        sched_read_grant,
  output logic        sched_read_done,
  output logic [63:0] sched_read_data,

  input  logic        sat_write_request,
  input  logic        sat_read_request,
  input  logic [7:0]  sat_addr,
  input  logic [63:0] sat_wdata,
  output logic        sat_busy,
  output logic [63:0] sat_rdata,

  output logic        ram_enable,
  output logic        ram_write,
  output logic [7:0]  ram_addr,
  output logic [63:0] ram_wdata,
  input  logic [63:0] ram_rdata
);

  logic        software_write;  // pending SAT_CMD write
  logic        software_read;   // pending SAT_CMD read
  logic        software_wait;   // SAT_CMD read granted, data not yet back
  logic [7:0]  software_addr;
  logic [63:0] software_data;
  logic        software_grant;
  logic        software_command;
  logic [1:0]  sched_in_flight;
  logic [1:0]  software_in_flight;

  // ARBITRATION
  assign aid_write_grant = aid_write_valid;
  assign sched_read_grant = sched_read_valid & ~aid_write_valid;
  assign software_grant = (software_write | software_read) & ~aid_write_valid & ~sched_read_valid;

  always_comb begin
    ram_enable = aid_write_valid | sched_read_valid | software_write | software_read;
    ram_write = 1'b0;
    ram_addr = software_addr;
    ram_wdata = software_data;
    if (aid_write_valid) begin
      ram_write = 1'b1;
      ram_addr = aid_write_addr;
      ram_wdata = aid_write_data;
    end else if (sched_read_valid) begin
      ram_addr = sched_read_addr;
    end else begin
      ram_write = software_write;
    end
  end

  // SOFTWARE REQUEST
  assign sat_busy = software_write | software_read | software_wait;
  assign software_command = (sat_write_request | sat_read_request) & ~sat_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      software_write <= 1'b0;
      software_read <= 1'b0;
      software_wait <= 1'b0;
    end else if (software_command) begin
      software_write <= sat_write_request;
      software_read <= sat_read_request;
    end else if (software_grant) begin
      software_write <= 1'b0;
      software_read <= software_read & software_write;
      software_wait <= ~software_write;
    end else if (software_in_flight[1]) begin
      software_wait <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (software_command) begin
      software_addr <= sat_addr;
      software_data <= sat_wdata;
    end
  end

  // READ RETURN
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sched_in_flight <= '0;
      software_in_flight <= '0;
      sat_rdata <= '0;
    end else begin
      sched_in_flight <= {sched_in_flight[0], sched_read_grant};
      software_in_flight <= {software_in_flight[0], software_grant & ~software_write};
      if (software_in_flight[1]) begin
        sat_rdata <= ram_rdata;
      end
    end
  end

  assign sched_read_done = sched_in_flight[1];
  assign sched_read_data = ram_rdata;

endmodule
