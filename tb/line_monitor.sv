`timescale 1ns/1ps

module line_monitor (
  input logic       rst_n,
  input logic       line_clk,
  input logic [7:0] line_data,
  input logic       line_valid,
  input logic       line_start
);

  localparam int DEPTH = 1 << 19;
  localparam int LINE_BYTES = 2052;
  localparam int MAX_LINES = 512;
  localparam int REPORTED = 8;

  logic [7:0] expected [0:DEPTH-1];
  int         expected_bytes = 0;
  int         errors = 0;
  int         mismatches = 0;

  // set by the testbench
  bit         enable = 0;
  bit         check_bytes = 1;
  bit         mask_overrun = 0;
  logic [3:0] header_unchecked [int];
  int         first_line = 0;
  realtime    clk_period = 8.474;

  // seen on the port
  int         lines = 0;
  int         byte_index = 0;
  bit         in_line = 0;
  logic [7:0] header [0:MAX_LINES-1][0:3];
  realtime    line_begin [0:MAX_LINES-1];
  realtime    line_end [0:MAX_LINES-1];
  realtime    last_byte_time = 0.0;
  int         aborted = 0;
  event       line_event;

  realtime    last_rise = -1.0;
  realtime    last_fall = -1.0;

  task automatic load(input string path, input int count);
    for (int i = 0; i < DEPTH; i++)
      expected[i] = 8'h00;
    $readmemh(path, expected);
    expected_bytes = count;
    if (count > DEPTH || count % LINE_BYTES != 0) begin
      $display("ERROR line_monitor: %s has %0d bytes, not a whole number of lines within %0d", path, count, DEPTH);
      errors++;
    end
  endtask

  // the next line seen is compared with expected line first
  task automatic restart(input int first);
    first_line = first;
    lines = 0;
    in_line = 1'b0;
    byte_index = 0;
    mismatches = 0;
    last_rise = -1.0;
    last_fall = -1.0;
  endtask

  function automatic logic [7:0] expected_byte(input int line, input int index);
    int at;
    at = (first_line + line) * LINE_BYTES + index;
    if (at < expected_bytes)
      return expected[at];
    return 8'hxx;
  endfunction

  task automatic compare(input logic [7:0] seen);
    logic [7:0] want;
    logic [7:0] mask;
    int line;
    line = first_line + lines;
    want = expected_byte(lines, byte_index);
    mask = (byte_index == 0 && mask_overrun) ? 8'hBF : 8'hFF;
    if (byte_index < 4 && header_unchecked.exists(line) && header_unchecked[line][byte_index])
      return;
    if ((first_line + lines) * LINE_BYTES >= expected_bytes) begin
      if (byte_index == 0) begin
        $display("ERROR line_monitor: line %0d at %0.3f ns is beyond the %0d expected lines", line, $realtime, expected_bytes / LINE_BYTES);
        errors++;
      end
      return;
    end
    if ((seen & mask) !== (want & mask)) begin
      mismatches++;
      if (mismatches <= REPORTED)
        $display("ERROR line_monitor: ping %0d %s byte %0d at %0.3f ns: expected 0x%02h, seen 0x%02h",
                 line / 2, (line % 2 != 0) ? "starboard" : "port", byte_index, $realtime, want, seen);
      else if (mismatches == REPORTED + 1)
        $display("ERROR line_monitor: further mismatches not reported");
      errors++;
    end
  endtask

  always @(posedge line_clk) begin
    if (enable && rst_n === 1'b1 && last_rise >= 0.0 && last_fall > last_rise) begin
      if ($realtime - last_rise < 3.75 * clk_period || $realtime - last_rise > 4.25 * clk_period) begin
        $display("ERROR line_monitor: line_clk period %0.3f ns at %0.3f ns", $realtime - last_rise, $realtime);
        errors++;
      end
    end
    if (rst_n === 1'b1)
      last_rise = $realtime;

    if (enable && rst_n === 1'b1) begin

      if (line_valid === 1'b1) begin
        if (!in_line) begin
          if (line_start !== 1'b1) begin
            $display("ERROR line_monitor: line_valid without line_start at %0.3f ns", $realtime);
            errors++;
          end
          in_line = 1'b1;
          byte_index = 0;
          if (lines < MAX_LINES)
            line_begin[lines] = $realtime;
        end else if (line_start !== 1'b0) begin
          $display("ERROR line_monitor: line_start at byte %0d of line %0d at %0.3f ns", byte_index, lines, $realtime);
          errors++;
        end
        if (byte_index < 4 && lines < MAX_LINES)
          header[lines][byte_index] = line_data;
        if (check_bytes)
          compare(line_data);
        byte_index++;
        last_byte_time = $realtime;
        if (byte_index == LINE_BYTES) begin
          if (lines < MAX_LINES)
            line_end[lines] = $realtime;
          in_line = 1'b0;
          lines++;
          -> line_event;
        end
      end else if (line_valid === 1'b0) begin
        if (in_line) begin
          $display("ERROR line_monitor: line %0d stopped after %0d bytes at %0.3f ns", lines, byte_index, $realtime);
          errors++;
          in_line = 1'b0;
        end
        if (line_start !== 1'b0 || line_data !== 8'h00) begin
          $display("ERROR line_monitor: between lines line_start %b line_data 0x%02h at %0.3f ns", line_start, line_data, $realtime);
          errors++;
        end
      end else begin
        $display("ERROR line_monitor: line_valid unknown at %0.3f ns", $realtime);
        errors++;
      end
    end
  end

  always @(negedge line_clk) begin
    if (enable && rst_n === 1'b1 && last_rise >= 0.0) begin
      if ($realtime - last_rise < 1.75 * clk_period || $realtime - last_rise > 2.25 * clk_period) begin
        $display("ERROR line_monitor: line_clk high for %0.3f ns at %0.3f ns", $realtime - last_rise, $realtime);
        errors++;
      end
    end
    if (rst_n === 1'b1)
      last_fall = $realtime;
  end

  // outputs change one clk period after line_clk rises
  always @(line_data or line_valid or line_start) begin
    if (enable && rst_n === 1'b1 && last_rise >= 0.0) begin
      if ($realtime - last_rise < 0.5 * clk_period || $realtime - last_rise > 1.5 * clk_period) begin
        $display("ERROR line_monitor: line outputs changed %0.3f ns after line_clk rose, at %0.3f ns", $realtime - last_rise, $realtime);
        errors++;
      end
    end
  end

  // a reset ends any line; the port is quiet while rst_n is low
  always @(negedge rst_n) begin
    if (in_line)
      aborted++;
    in_line = 1'b0;
    byte_index = 0;
    last_rise = -1.0;
    last_fall = -1.0;
  end

  always @(line_clk or line_valid or line_start or line_data or rst_n) begin
    if (enable && rst_n === 1'b0) begin
      #0.5;
      if (rst_n === 1'b0 && (line_clk !== 1'b0 || line_valid !== 1'b0 || line_start !== 1'b0 || line_data !== 8'h00)) begin
        $display("ERROR line_monitor: line port not quiet in reset at %0.3f ns (line_clk %b line_valid %b line_start %b line_data 0x%02h)",
                 $realtime, line_clk, line_valid, line_start, line_data);
        errors++;
      end
    end
  end

endmodule
