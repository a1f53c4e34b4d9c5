// Memory clock gate probe

`timescale 1ps / 1ps

module memory_gate_probe (
    input wire clk
);

    string  path;
    integer file;

    // Open the cycle file
    initial begin
        if (!$value$plusargs("memory_cycles=%s", path)) begin
            $display("PROBE ERROR: no +memory_cycles=FILE");
            $fatal(1);
        end
        file = $fopen(path, "w");
        if (file == 0) begin
            $display("PROBE ERROR: cannot write %s", path);
            $fatal(1);
        end
        $fwrite(file, "# time_ps bist_mode");
        $fwrite(file, " fifo_cpy.read.needed fifo_cpy.read.gate");
        $fwrite(file, " fifo_cpy.write.needed fifo_cpy.write.gate fifo_cpy.test");
        $fwrite(file, " fifo_rel.read.needed fifo_rel.read.gate");
        $fwrite(file, " fifo_rel.write.needed fifo_rel.write.gate fifo_rel.test");
        $fwrite(file, " cfg0.enable.needed cfg0.enable.gate cfg0.test");
        $fwrite(file, " cfg1.enable.needed cfg1.enable.gate cfg1.test");
        $fwrite(file, " state0.read.needed state0.read.gate state0.write.needed state0.write.gate state0.test");
        $fwrite(file, " state1.read.needed state1.read.gate state1.write.needed state1.write.gate state1.test");
        $fwrite(file, " state2.read.needed state2.read.gate state2.write.needed state2.write.gate state2.test");
        $fwrite(file, " state3.read.needed state3.read.gate state3.write.needed state3.write.gate state3.test");
        $fwrite(file, " count0.read.needed count0.read.gate count0.write.needed count0.write.gate count0.test");
        $fwrite(file, " count1.read.needed count1.read.gate count1.write.needed count1.write.gate count1.test");
        $fwrite(file, " count2.read.needed count2.read.gate count2.write.needed count2.write.gate count2.test");
        $fwrite(file, " count3.read.needed count3.read.gate count3.write.needed count3.write.gate count3.test\n");
    end

    // Write each macro enable beside its gate's enables at every edge
    // The values are read at the edge, before its own updates, so each line is the cycle that the edge ends.
    always @(posedge clk) begin
        $fwrite(file, "%0d %0d", $time, skyros_mcg_tb.dut.u_intake.bist_mode);
        $fwrite(file, " %0d %0d %0d %0d %0d",
            skyros_mcg_tb.dut.u_intake.u_fifo_cpy.macro_ren, skyros_mcg_tb.dut.u_intake.u_fifo_cpy.read_gate_enable,
            skyros_mcg_tb.dut.u_intake.u_fifo_cpy.macro_wen, skyros_mcg_tb.dut.u_intake.u_fifo_cpy.write_gate_enable,
            skyros_mcg_tb.dut.u_intake.u_fifo_cpy.test_enable);
        $fwrite(file, " %0d %0d %0d %0d %0d",
            skyros_mcg_tb.dut.u_intake.u_fifo_rel.macro_ren, skyros_mcg_tb.dut.u_intake.u_fifo_rel.read_gate_enable,
            skyros_mcg_tb.dut.u_intake.u_fifo_rel.macro_wen, skyros_mcg_tb.dut.u_intake.u_fifo_rel.write_gate_enable,
            skyros_mcg_tb.dut.u_intake.u_fifo_rel.test_enable);
        $fwrite(file, " %0d %0d %0d %0d %0d %0d",
            skyros_mcg_tb.dut.u_config.u_cfg0.macro_ce, skyros_mcg_tb.dut.u_config.u_cfg0.gate_enable,
            skyros_mcg_tb.dut.u_config.u_cfg0.test_enable,
            skyros_mcg_tb.dut.u_config.u_cfg1.macro_ce, skyros_mcg_tb.dut.u_config.u_cfg1.gate_enable,
            skyros_mcg_tb.dut.u_config.u_cfg1.test_enable);
        $fwrite(file, " %0d %0d %0d %0d %0d",
            skyros_mcg_tb.dut.u_meter.u_state0.macro_ren, skyros_mcg_tb.dut.u_meter.u_state0.read_gate_enable,
            skyros_mcg_tb.dut.u_meter.u_state0.macro_wen, skyros_mcg_tb.dut.u_meter.u_state0.write_gate_enable,
            skyros_mcg_tb.dut.u_meter.u_state0.test_enable);
        $fwrite(file, " %0d %0d %0d %0d %0d",
            skyros_mcg_tb.dut.u_meter.u_state1.macro_ren, skyros_mcg_tb.dut.u_meter.u_state1.read_gate_enable,
            skyros_mcg_tb.dut.u_meter.u_state1.macro_wen, skyros_mcg_tb.dut.u_meter.u_state1.write_gate_enable,
            skyros_mcg_tb.dut.u_meter.u_state1.test_enable);
        $fwrite(file, " %0d %0d %0d %0d %0d",
            skyros_mcg_tb.dut.u_meter.u_state2.macro_ren, skyros_mcg_tb.dut.u_meter.u_state2.read_gate_enable,
            skyros_mcg_tb.dut.u_meter.u_state2.macro_wen, skyros_mcg_tb.dut.u_meter.u_state2.write_gate_enable,
            skyros_mcg_tb.dut.u_meter.u_state2.test_enable);
        $fwrite(file, " %0d %0d %0d %0d %0d",
            skyros_mcg_tb.dut.u_meter.u_state3.macro_ren, skyros_mcg_tb.dut.u_meter.u_state3.read_gate_enable,
            skyros_mcg_tb.dut.u_meter.u_state3.macro_wen, skyros_mcg_tb.dut.u_meter.u_state3.write_gate_enable,
            skyros_mcg_tb.dut.u_meter.u_state3.test_enable);
        $fwrite(file, " %0d %0d %0d %0d %0d",
            skyros_mcg_tb.dut.u_counters.u_count0.macro_ren, skyros_mcg_tb.dut.u_counters.u_count0.read_gate_enable,
            skyros_mcg_tb.dut.u_counters.u_count0.macro_wen, skyros_mcg_tb.dut.u_counters.u_count0.write_gate_enable,
            skyros_mcg_tb.dut.u_counters.u_count0.test_enable);
        $fwrite(file, " %0d %0d %0d %0d %0d",
            skyros_mcg_tb.dut.u_counters.u_count1.macro_ren, skyros_mcg_tb.dut.u_counters.u_count1.read_gate_enable,
            skyros_mcg_tb.dut.u_counters.u_count1.macro_wen, skyros_mcg_tb.dut.u_counters.u_count1.write_gate_enable,
            skyros_mcg_tb.dut.u_counters.u_count1.test_enable);
        $fwrite(file, " %0d %0d %0d %0d %0d",
            skyros_mcg_tb.dut.u_counters.u_count2.macro_ren, skyros_mcg_tb.dut.u_counters.u_count2.read_gate_enable,
            skyros_mcg_tb.dut.u_counters.u_count2.macro_wen, skyros_mcg_tb.dut.u_counters.u_count2.write_gate_enable,
            skyros_mcg_tb.dut.u_counters.u_count2.test_enable);
        $fwrite(file, " %0d %0d %0d %0d %0d\n",
            skyros_mcg_tb.dut.u_counters.u_count3.macro_ren, skyros_mcg_tb.dut.u_counters.u_count3.read_gate_enable,
            skyros_mcg_tb.dut.u_counters.u_count3.macro_wen, skyros_mcg_tb.dut.u_counters.u_count3.write_gate_enable,
            skyros_mcg_tb.dut.u_counters.u_count3.test_enable);
    end

    // Close the file at the end of the run
    final begin
        $fclose(file);
    end

endmodule

bind skyros_mcg_tb memory_gate_probe u_memory_gate_probe (.clk(clk));
