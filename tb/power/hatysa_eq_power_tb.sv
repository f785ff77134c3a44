// Top-level testbench with a VCD of the design for power analysis
module hatysa_eq_power_tb;

    hatysa_eq_tb bench ();

    // OpenSTA averages activity over the whole file, so the dump starts and
    // ends exactly at the window that the run prints in a first pass.
    initial begin
        string vcd_path;
        real   from_ns;
        real   to_ns;
        if ($value$plusargs("vcd=%s", vcd_path)) begin
            from_ns = 0.0;
            to_ns = 0.0;
            void'($value$plusargs("vcd_from_ns=%f", from_ns));
            void'($value$plusargs("vcd_to_ns=%f", to_ns));
            if (to_ns <= from_ns) begin
                $display("POWER FAIL: empty VCD window %0.1f to %0.1f ns", from_ns, to_ns);
                $finish;
            end
            #(from_ns);
            $dumpfile(vcd_path);
            $dumpvars(0, bench.dut);
            #(to_ns - from_ns);
            $dumpflush;
            $display("VCD window %0.1f to %0.1f ns written", from_ns, to_ns);
            $finish;
        end
    end

endmodule
