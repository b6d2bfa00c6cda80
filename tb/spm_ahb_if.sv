// ============================================================================
// spm_ahb_if.sv
// AHB-Lite signals shared by the bench and its master
// ============================================================================

`timescale 1ns/1ps

interface spm_ahb_if (input logic hclk, input logic hresetn);
  logic        hsel;
  logic [11:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic        hready_other;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  longint      cyc;
  longint      hcyc;
endinterface
