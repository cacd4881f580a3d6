// Directory SRAM wrapper

module pre_sram_dir (
  input  logic        clk,

  // functional port
  input  logic        enable,
  input  logic        write,
  input  logic [6:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,

  // memory BIST port
  input  logic        bist_select,
  input  logic        bist_enable,
  input  logic        bist_write,
  input  logic [6:0]  bist_addr,
  input  logic [63:0] bist_wdata
);

  logic        ram_enable;
  logic        ram_write;
  logic [6:0]  ram_addr;
  logic [63:0] ram_wdata;

  // select test access
  assign ram_enable = bist_select ? bist_enable : enable;
  assign ram_write = bist_select ? bist_write : write;
  assign ram_addr = bist_select ? bist_addr : addr;
  assign ram_wdata = bist_select ? bist_wdata : wdata;

  fakeram7_128x64 u_ram (
    .clk    (clk),
    .ce_in  (ram_enable),
    .we_in  (ram_write),
    .addr_in(ram_addr),
    .wd_in  (ram_wdata),
    .rd_out (rdata)
  );

endmodule
