// The aiding port and the satellite store behind the core reset synchronizer, with the memory request as the top's memory sees it.
`ifndef AIDING_RESET_EDGES
`define AIDING_RESET_EDGES 3
`endif

module aiding_harness (
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        aid_valid,
  output logic        aid_ready,
  input  logic [63:0] aid_data,

  input  logic        sched_read_request,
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

  output logic        memory_enable,
  output logic        memory_write,
  output logic [7:0]  memory_addr,
  output logic [63:0] memory_wdata,
  input  logic [63:0] memory_rdata
);

  localparam int RESET_EDGES = `AIDING_RESET_EDGES;

  // MINIMUM RESET LENGTH
  // The specification holds core_rst_n low for 123 ns, about 14 core edges.
  // Here every fall of the input keeps the port low for RESET_EDGES edges,
  // so the proof covers every longer reset too.
  logic [RESET_EDGES-2:0] reset_history;
  logic                   port_rst_n;
  logic                   core_rst_sync_n;

  always_ff @(posedge core_clk) begin
    reset_history <= {reset_history, core_rst_n};
  end

  assign port_rst_n = core_rst_n & (&reset_history);

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (port_rst_n),
    .test_mode (1'b0),
    .rst_n_out (core_rst_sync_n)
  );

  // STORE AS IN THE TOP
  logic        aid_ready_q;
  logic        aid_write_valid;
  logic [7:0]  aid_write_addr;
  logic [63:0] aid_write_data;
  logic        aid_write_grant;
  logic        sched_read_valid;
  logic        ram_enable;
  logic        ram_write;
  logic [7:0]  ram_addr;
  logic [63:0] ram_wdata;

  assign aid_ready = aid_ready_q & port_rst_n;

  // The scheduler's read request is one of its registers, cleared by the
  // same synchronized reset.
  assign sched_read_valid = sched_read_request & core_rst_sync_n;

  aiding_port u_aiding (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .aid_valid       (aid_valid),
    .aid_ready       (aid_ready_q),
    .aid_data        (aid_data),
    .aid_write_valid (aid_write_valid),
    .aid_write_addr  (aid_write_addr),
    .aid_write_data  (aid_write_data),
    .aid_write_grant (aid_write_grant)
  );

  satellite_store u_store (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .aid_write_valid   (aid_write_valid),
    .aid_write_addr    (aid_write_addr),
    .aid_write_data    (aid_write_data),
    .aid_write_grant   (aid_write_grant),
    .sched_read_valid  (sched_read_valid),
    .sched_read_addr   (sched_read_addr),
    .sched_read_grant  (sched_read_grant),
    .sched_read_done   (sched_read_done),
    .sched_read_data   (sched_read_data),
    .sat_write_request (sat_write_request),
    .sat_read_request  (sat_read_request),
    .sat_addr          (sat_addr),
    .sat_wdata         (sat_wdata),
    .sat_busy          (sat_busy),
    .sat_rdata         (sat_rdata),
    .ram_enable        (ram_enable),
    .ram_write         (ram_write),
    .ram_addr          (ram_addr),
    .ram_wdata         (ram_wdata),
    .ram_rdata         (memory_rdata)
  );

  // MEMORY REQUEST
  // The macro ignores its address and data while it is not enabled, so they
  // are compared only with the enable, and its read data are a free input.
  assign memory_enable = ram_enable & port_rst_n;
  assign memory_write = memory_enable & ram_write;
  assign memory_addr = memory_enable ? ram_addr : 8'h00;
  assign memory_wdata = memory_write ? ram_wdata : 64'h0;

endmodule
