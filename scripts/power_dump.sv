// Net activity of the fundao_qm netlist over a window of the bench's workload run
`timescale 1ns / 1ps

module power_dump;

  fundao_qm_tb bench ();

  // Window in the bench's core cycles
  // Only the netlist's own level is dumped. It is flat, so that covers every
  // net, and the cell models' inner signals stay out of the file.
  initial begin
    string file;
    longint first;
    longint last;
    if (!$value$plusargs("dump_file=%s", file)) begin
      $fatal(1, "no +dump_file");
    end
    if (!$value$plusargs("dump_from=%d", first) || !$value$plusargs("dump_to=%d", last) || last <= first) begin
      $fatal(1, "no window: +dump_from and +dump_to must give first < last cycle");
    end
    $dumpfile(file);

    wait (bench.cycle >= first);
    @(negedge bench.clk);
    $dumpvars(1, bench.dut);
    $display("dump: from cycle %0d at %0.0f ps", bench.cycle, $realtime * 1000.0);

    wait (bench.cycle >= last);
    @(negedge bench.clk);
    $dumpoff;
    $display("dump: to cycle %0d at %0.0f ps", bench.cycle, $realtime * 1000.0);
  end

endmodule
