`timescale 1ns/1ps

// Stands in for the kit's single-port SRAM models, with one injectable cell
// fault in each instance whose path holds +fault_inst. A netlist's escaped
// names are read with "." for "/", so one plusarg serves RTL and netlist.
module rlp_sram_fault_memory #(
  parameter int WIDTH = 32,
  parameter int ADDRESS_BITS = 9
) (
  input  wire                    A_CLK,
  input  wire                    A_MEN,
  input  wire                    A_WEN,
  input  wire                    A_REN,
  input  wire [ADDRESS_BITS-1:0] A_ADDR,
  input  wire [WIDTH-1:0]        A_DIN,
  input  wire                    A_DLY,
  output logic [WIDTH-1:0]       A_DOUT,
  input  wire [WIDTH-1:0]        A_BM,
  input  wire                    A_BIST_CLK,
  input  wire                    A_BIST_EN,
  input  wire                    A_BIST_MEN,
  input  wire                    A_BIST_WEN,
  input  wire                    A_BIST_REN,
  input  wire [ADDRESS_BITS-1:0] A_BIST_ADDR,
  input  wire [WIDTH-1:0]        A_BIST_DIN,
  input  wire [WIDTH-1:0]        A_BIST_BM
);

  localparam int DEPTH = 1 << ADDRESS_BITS;

  typedef enum logic [2:0] {NONE, SA0, SA1, TF_UP, TF_DOWN, CF_IN, CF_ID, CF_ST} fault_t;

  logic [WIDTH-1:0] memory [DEPTH];
  fault_t           kind = NONE;
  int               victim_address = 0;
  int               victim_bit = 0;
  int               aggressor_address = 1;
  int               aggressor_bit = 0;
  logic             rising = 1'b1;
  logic             forced_value = 1'b0;
  logic             aggressor_state = 1'b1;
  string            target;
  string            requested;
  string            path;

  // port select
  wire                    clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire                    enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire                    write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire                    read = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [ADDRESS_BITS-1:0] address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [WIDTH-1:0]        data = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [WIDTH-1:0]        mask = A_BIST_EN ? A_BIST_BM : A_BM;

  function automatic string plain_path(input string path);
    string name;
    byte   letter;
    name = "";
    for (int i = 0; i < path.len(); i++) begin
      letter = path.getc(i);
      if (letter == "/")
        name = {name, "."};
      else if (letter != "\\" && letter != " ")
        name = {name, string'(letter)};
    end
    return name;
  endfunction

  function automatic bit contains(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic logic bit_option(input string name, input logic fallback);
    string value;
    if (!$value$plusargs({name, "=%s"}, value))
      return fallback;
    return value == "1" || value == "up";
  endfunction

  // fault plusargs, with the victim at word fault_addr, bit fault_bit
  initial begin
    path = plain_path($sformatf("%m"));
    if ($value$plusargs("fault_inst=%s", target) && target.len() > 0 && contains(path, target)) begin
      requested = "sa0";
      void'($value$plusargs("fault_kind=%s", requested));
      void'($value$plusargs("fault_addr=%d", victim_address));
      void'($value$plusargs("fault_bit=%d", victim_bit));
      aggressor_address = victim_address ^ 1;
      aggressor_bit = victim_bit;
      void'($value$plusargs("fault_aggressor_addr=%d", aggressor_address));
      void'($value$plusargs("fault_aggressor_bit=%d", aggressor_bit));
      rising = bit_option("fault_direction", 1'b1);
      forced_value = bit_option("fault_value", 1'b0);
      aggressor_state = bit_option("fault_state", 1'b1);
      case (requested)
        "sa0":     kind = SA0;
        "sa1":     kind = SA1;
        "tf_up":   kind = TF_UP;
        "tf_down": kind = TF_DOWN;
        "cf_in":   kind = CF_IN;
        "cf_id":   kind = CF_ID;
        "cf_st":   kind = CF_ST;
        default:   $fatal(1, "sram fault: unknown kind %s in %s", requested, path);
      endcase
      if (victim_address < 0 || victim_address >= DEPTH || victim_bit < 0 || victim_bit >= WIDTH
          || aggressor_address < 0 || aggressor_address >= DEPTH || aggressor_bit < 0 || aggressor_bit >= WIDTH)
        $fatal(1, "sram fault: cell outside the %0dx%0d array of %s", DEPTH, WIDTH, path);
      if (kind >= CF_IN && aggressor_address == victim_address && aggressor_bit == victim_bit)
        $fatal(1, "sram fault: aggressor and victim are one cell in %s", path);
      if (kind >= CF_IN)
        $display("FAULT armed %s in %s at word %0d bit %0d, aggressor word %0d bit %0d", requested, path,
                 victim_address, victim_bit, aggressor_address, aggressor_bit);
      else
        $display("FAULT armed %s in %s at word %0d bit %0d", requested, path, victim_address, victim_bit);
      if (kind == SA0 || kind == SA1)
        memory[victim_address][victim_bit] = kind == SA1;
    end
  end

  // a word write through the faulty array
  task automatic store(input int at, input logic [WIDTH-1:0] word);
    logic previous;
    previous = memory[aggressor_address][aggressor_bit];
    if (at == victim_address) begin
      case (kind)
        SA0: word[victim_bit] = 1'b0;
        SA1: word[victim_bit] = 1'b1;
        TF_UP: if (memory[at][victim_bit] === 1'b0) word[victim_bit] = 1'b0;
        TF_DOWN: if (memory[at][victim_bit] === 1'b1) word[victim_bit] = 1'b1;
        default: ;
      endcase
    end
    memory[at] = word;

    if (at == aggressor_address && previous === ~rising && memory[at][aggressor_bit] === rising) begin
      if (kind == CF_IN)
        memory[victim_address][victim_bit] = ~memory[victim_address][victim_bit];
      else if (kind == CF_ID)
        memory[victim_address][victim_bit] = forced_value;
    end
    if (kind == CF_ST && memory[aggressor_address][aggressor_bit] === aggressor_state)
      memory[victim_address][victim_bit] = forced_value;
  endtask

  // As in the kit's model, an enable that is not 1 makes no access, and a
  // write with read enabled passes the written word to the output.
  always @(posedge clock) begin
    if (enable === 1'b1 && write === 1'b1) begin
      if (!$isunknown(address))
        store(int'(address), (memory[address] & ~mask) | (data & mask));
      if (read === 1'b1)
        A_DOUT <= $isunknown(address) ? 'x : memory[address];
    end else if (enable === 1'b1 && read === 1'b1) begin
      A_DOUT <= memory[address];
    end
  end

endmodule

module RM_IHPSG13_1P_512x32_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [8:0]  A_ADDR,
  input  wire [31:0] A_DIN,
  input  wire        A_DLY,
  output wire [31:0] A_DOUT,
  input  wire [31:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [8:0]  A_BIST_ADDR,
  input  wire [31:0] A_BIST_DIN,
  input  wire [31:0] A_BIST_BM
);
  rlp_sram_fault_memory #(.WIDTH(32), .ADDRESS_BITS(9)) u_memory (.*);
endmodule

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
  rlp_sram_fault_memory #(.WIDTH(32), .ADDRESS_BITS(8)) u_memory (.*);
endmodule

module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [8:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [8:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);
  rlp_sram_fault_memory #(.WIDTH(64), .ADDRESS_BITS(9)) u_memory (.*);
endmodule

module RM_IHPSG13_1P_256x16_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [7:0]  A_ADDR,
  input  wire [15:0] A_DIN,
  input  wire        A_DLY,
  output wire [15:0] A_DOUT,
  input  wire [15:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [7:0]  A_BIST_ADDR,
  input  wire [15:0] A_BIST_DIN,
  input  wire [15:0] A_BIST_BM
);
  rlp_sram_fault_memory #(.WIDTH(16), .ADDRESS_BITS(8)) u_memory (.*);
endmodule
