// Peony-CFW testbench interfaces

`timescale 1ns / 1ps

// Bench time: cycle count and the time inputs of the cycle that just ended
interface cfw_clock_if (input logic clk);
  longint unsigned cycle;
  logic [47:0] timebase;
  logic [63:0] tod;
endinterface

interface cfw_mac_if (input logic clk);
  logic [31:0] tdata;
  logic [3:0] tkeep;
  logic tlast;
  logic tuser;
  logic tvalid;
  logic tready;
endinterface

interface cfw_uplink_if (input logic clk);
  logic [127:0] tdata;
  logic [15:0] tkeep;
  logic tlast;
  logic [6:0] tdest;
  logic [32:0] tuser;
  logic tvalid;
  logic tready;
endinterface

interface cfw_downlink_if (input logic clk);
  logic [127:0] tdata;
  logic [15:0] tkeep;
  logic tlast;
  logic [7:0] tuser;
  logic tvalid;
  logic tready;
endinterface

interface cfw_ring_if (input logic clk);
  logic [15:0] in_data;
  logic in_valid;
  logic in_last;
  logic [15:0] out_data;
  logic out_valid;
  logic out_last;
endinterface
