// ----------------------------------------------------------------------------
// idle_power.sv    Bench wrapper that dumps one activity window
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module idle_power;

    sarissa_tb bench ();

    longint start_ns;
    longint end_ns;
    string  file_name;

    // The dump starts and ends on the window that a plain run of the same
    // bench printed, and the run stops at its end so that the file covers the
    // window alone.
    initial begin
        if ($value$plusargs("dump_start_ns=%d", start_ns) && $value$plusargs("dump_end_ns=%d", end_ns)) begin
            if (!$value$plusargs("dump_file=%s", file_name)) begin
                file_name = "window.vcd";
            end
            #(start_ns);
            $dumpfile(file_name);
            $dumpvars(0, bench.dut);
            #(end_ns - start_ns);
            $dumpflush;
            $finish;
        end
    end

endmodule
