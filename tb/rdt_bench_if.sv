// ============================================================================
// rdt_bench_if.sv : port signals of the block under test
// ============================================================================

interface rdt_bench_if;
  logic         core_clk;
  logic         core_rst_n;
  logic         cfg_clk;
  logic         cfg_rst_n;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;
  logic         pln0_hdr_valid;
  logic [95:0]  pln0_hdr_data;
  logic         pln0_hdr_ready;
  logic         pln1_hdr_valid;
  logic [95:0]  pln1_hdr_data;
  logic         pln1_hdr_ready;
  logic         dma_plc_valid;
  logic [95:0]  dma_plc_desc;
  logic         dma_plc_ready;
  logic         sch_rd_valid;
  logic [127:0] sch_rd_desc;
  logic         sch_rd_ready;
  logic         sch_req_valid;
  logic [95:0]  sch_req_hdr;
  logic         sch_req_ready;
  logic         sch_cpl_valid;
  logic [63:0]  sch_cpl_data;
  logic         sch_cpl_ready;
  logic         sch_rtx_valid;
  logic [63:0]  sch_rtx_data;
  logic         sch_rtx_ready;
  logic         reg_req;
  logic         reg_write;
  logic [7:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
endinterface
