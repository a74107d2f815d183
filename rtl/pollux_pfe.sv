// Pollux-PFE top level

module pollux_pfe #(
  parameter int FT_ENTRIES = 32
) (
  // clocks and resets
  input  logic         clk_core,
  input  logic         clk_reg,
  input  logic         rst_core_n,
  input  logic         rst_reg_n,

  // scan
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  // fault intake
  input  logic         flt_valid,
  output logic         flt_ready,
  input  logic [191:0] flt_data,

  // receive stream
  input  logic         rx_tvalid,
  output logic         rx_tready,
  input  logic [255:0] rx_tdata,
  input  logic [31:0]  rx_tkeep,
  input  logic         rx_tlast,
  input  logic [31:0]  rx_tuser,

  // replay stream
  output logic         rpl_req,
  input  logic         rpl_gnt,
  output logic         rpl_tvalid,
  input  logic         rpl_tready,
  output logic [255:0] rpl_tdata,
  output logic [31:0]  rpl_tkeep,
  output logic         rpl_tlast,
  output logic [31:0]  rpl_tuser,

  // transmit scheduler link
  output logic         sch_valid,
  input  logic         sch_ready,
  output logic [63:0]  sch_data,

  // responder link
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [63:0]  rsp_data,

  // event ring writes
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [63:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [255:0] axi_wdata,
  output logic [31:0]  axi_wstrb,
  output logic         axi_wlast,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  input  logic [1:0]   axi_bresp,

  // doorbell
  input  logic         db_valid,
  output logic         db_ready,
  input  logic [63:0]  db_data,

  // register port
  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_we,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata
);

endmodule
