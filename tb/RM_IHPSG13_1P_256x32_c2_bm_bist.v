`timescale 1ns / 1ps

module RM_IHPSG13_1P_256x32_c2_bm_bist (
    input  wire        A_CLK,
    input  wire        A_MEN,
    input  wire        A_WEN,
    input  wire        A_REN,
    input  wire [7:0]  A_ADDR,
    input  wire [31:0] A_DIN,
    input  wire        A_DLY,
    output wire [31:0] A_DOUT,
    input  wire [31:0] A_BM,
    input  wire        A_BIST_CLK,
    input  wire        A_BIST_EN,
    input  wire        A_BIST_MEN,
    input  wire        A_BIST_WEN,
    input  wire        A_BIST_REN,
    input  wire [7:0]  A_BIST_ADDR,
    input  wire [31:0] A_BIST_DIN,
    input  wire [31:0] A_BIST_BM
);

  reg [31:0] memory [0:255];
  reg [31:0] read_data;

  wire [7:0] address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [31:0] write_data = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [31:0] bit_mask = A_BIST_EN ? A_BIST_BM : A_BM;
  wire enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire read = A_BIST_EN ? A_BIST_REN : A_REN;
  wire clock = A_BIST_EN ? A_BIST_CLK : A_CLK;

  // the kit's functional model, plus one stuck cell chosen by plusargs: sram_fault (part of
  // the instance path), sram_fault_address, sram_fault_bit and sram_fault_value; with
  // sram_fault_bist the cell is stuck only for accesses through the BIST port

  reg fault;
  reg fault_bist_only;
  integer fault_address;
  integer fault_bit;
  integer fault_value;
  string fault_path;
  string instance_path;

  initial begin
    fault = 1'b0;
    fault_bist_only = $test$plusargs("sram_fault_bist");
    fault_address = 0;
    fault_bit = 0;
    fault_value = 0;
    instance_path = $sformatf("%m");
    if ($value$plusargs("sram_fault=%s", fault_path)) begin
      for (int k = 0; k + fault_path.len() <= instance_path.len(); k++) begin
        if (instance_path.substr(k, k + fault_path.len() - 1) == fault_path) fault = 1'b1;
      end
      void'($value$plusargs("sram_fault_address=%d", fault_address));
      void'($value$plusargs("sram_fault_bit=%d", fault_bit));
      void'($value$plusargs("sram_fault_value=%d", fault_value));
      if (fault) begin
        $display("sram fault: %s word %0d bit %0d stuck at %0d%s", instance_path, fault_address, fault_bit,
                 fault_value, fault_bist_only ? " for BIST accesses" : "");
      end
    end
  end

  function [31:0] stored(input [31:0] value, input [7:0] at);
    stored = value;
    if (fault && (A_BIST_EN || !fault_bist_only) && at == fault_address[7:0]) stored[fault_bit] = fault_value[0];
  endfunction

  always @(posedge clock) begin
    if (enable && write) begin
      memory[address] <= stored((memory[address] & ~bit_mask) | (write_data & bit_mask), address);
      if (read) read_data <= stored((memory[address] & ~bit_mask) | (write_data & bit_mask), address);
    end else if (enable && read) begin
      read_data <= stored(memory[address], address);
    end
  end

  assign A_DOUT = read_data;

endmodule
