// Activity dump around the testbench

`timescale 1ns / 1ps

module power_dump;

    vsr_tb bench ();

    string   path;
    realtime from_ns;
    realtime to_ns;

    // Dump the design from the first time given, so that the file starts there, and stop at the second
    initial begin
        if ($value$plusargs("dump_file=%s", path)) begin
            if (!$value$plusargs("dump_from_ns=%f", from_ns) || !$value$plusargs("dump_to_ns=%f", to_ns) ||
                to_ns <= from_ns) begin
                $display("POWER FAIL no dump window given");
                $fatal(1);
            end
            #(from_ns);
            $dumpfile(path);
            $dumpvars(0, bench.dut);
            $display("power: dump on at %0t", $realtime);
            #(to_ns - from_ns);
            $dumpoff;
            $dumpflush;
            $display("power: dump off at %0t", $realtime);
        end
    end

endmodule
