`timescale 1ns/1ps

module spi_master (
  output logic spi_sclk,
  output logic spi_cs_n,
  output logic spi_mosi,
  input  wire  spi_miso,
  output logic miso_probe
);

  localparam realtime HALF = 50.0;
  localparam int MAX_EDGES = 96;
  localparam logic [7:0] WRITE = 8'h02;
  localparam logic [7:0] READ = 8'h03;

  int      errors = 0;
  realtime gap = 100.0;
  realtime last_rise = -1000.0;

  // frame state, read by the testbench
  int      edge_count = 0;
  bit      in_frame = 0;
  realtime edge_time [1:MAX_EDGES];
  event    edge_event;

  // per edge k: MISO as sampled just before rising edge k, and whether
  // the chip drove it; index edges+1 is sampled just before spi_cs_n rises
  logic    miso_value [1:MAX_EDGES+1];
  logic    miso_driven [1:MAX_EDGES+1];

  // The host powers up with spi_cs_n low and raises it at 20 ns. The chip
  // clears its bit counter only on spi_cs_n high, which a simulator sees as
  // an edge, so a chip started from a random state would otherwise miss the
  // first frame.
  initial begin
    spi_sclk = 1'b0;
    spi_cs_n = 1'b0;
    spi_mosi = 1'b0;
    miso_probe = 1'b0;
    #20;
    spi_cs_n = 1'b1;
    last_rise = $realtime;
  end

  task automatic look(output logic driven, output logic value);
    logic low;
    logic high;
    miso_probe = 1'b0;
    #0.01;
    low = spi_miso;
    miso_probe = 1'b1;
    #0.01;
    high = spi_miso;
    miso_probe = 1'b0;
    driven = (low === high) && (low === 1'b0 || low === 1'b1);
    value = low;
  endtask

  // One frame: bits[MAX_EDGES-k] goes out before rising edge k. The
  // frame ends after edges rising edges, or early after stop edges.
  task automatic frame(input logic [MAX_EDGES-1:0] bits, input int edges, input int stop = 0);
    realtime wait_for;
    int last;

    last = (stop > 0 && stop < edges) ? stop : edges;
    wait_for = last_rise + gap - $realtime;
    if (wait_for > 0.0)
      #(wait_for);

    in_frame = 1'b1;
    edge_count = 0;
    spi_cs_n = 1'b0;
    spi_mosi = bits[MAX_EDGES-1];
    #(HALF - 1.0);
    for (int k = 1; k <= last; k++) begin
      look(miso_driven[k], miso_value[k]);
      #(1.0 - 0.02);
      spi_sclk = 1'b1;
      edge_time[k] = $realtime;
      edge_count = k;
      -> edge_event;
      #(HALF);
      spi_sclk = 1'b0;
      if (k < MAX_EDGES)
        spi_mosi = bits[MAX_EDGES-1-k];
      #(HALF - 1.0);
    end
    look(miso_driven[last+1], miso_value[last+1]);
    #(1.0 - 0.02);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    last_rise = $realtime;
    in_frame = 1'b0;
  endtask

  function automatic logic [MAX_EDGES-1:0] pack(input logic [7:0] command, input logic [15:0] address, input logic [31:0] data);
    return {command, address, data, {(MAX_EDGES-56){1'b0}}};
  endfunction

  task automatic check_released(input int from, input int to, input string what);
    for (int k = from; k <= to; k++)
      if (miso_driven[k]) begin
        $display("ERROR spi: %s: spi_miso driven before edge %0d at %0.3f ns", what, k, $realtime);
        errors++;
        return;
      end
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] data, input int stop = 0);
    frame(pack(WRITE, address, data), 56, stop);
    check_released(1, (stop > 0 && stop < 56) ? stop + 1 : 57, $sformatf("write 0x%04h", address));
  endtask

  // read data bit 31-i is sampled before edge 33+i
  task automatic read(input logic [15:0] address, output logic [31:0] data, input int edges = 64);
    frame(pack(READ, address, 32'd0), edges);
    check_released(1, 32, $sformatf("read 0x%04h", address));
    data = '0;
    for (int i = 0; i < 32; i++) begin
      data[31-i] = miso_value[33+i];
      if (33 + i <= edges && !miso_driven[33+i]) begin
        $display("ERROR spi: read 0x%04h: spi_miso not driven for data bit %0d at %0.3f ns", address, 31 - i, $realtime);
        errors++;
        break;
      end
    end
  endtask

  task automatic wait_edge(input int k);
    while (!(in_frame && edge_count >= k))
      @(edge_event);
  endtask

endmodule
