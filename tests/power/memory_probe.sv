// Memory port probe

`timescale 1ps / 1ps

module memory_probe (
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
        $fwrite(file, "# time_ps");
        $fwrite(file, " fifo_cpy.read fifo_cpy.write fifo_rel.read fifo_rel.write");
        $fwrite(file, " cfg0.enable cfg0.write cfg1.enable cfg1.write");
        $fwrite(file, " state0.read state0.write state1.read state1.write");
        $fwrite(file, " state2.read state2.write state3.read state3.write");
        $fwrite(file, " count0.read count0.write count1.read count1.write");
        $fwrite(file, " count2.read count2.write count3.read count3.write");
        $fwrite(file, " reset_n bist_mode bist_read bist_write sweep_active");
        $fwrite(file, " cpy_in_valid cpy_macro_count cpy_read_d1 cpy_read_d2 cpy_count cpy_head_session");
        $fwrite(file, " rel_in_valid rel_macro_count rel_read_d1 rel_read_d2 rel_count rel_head_session");
        $fwrite(file, " apb_latched apb_op apb_session refresh_due refresh_forced refresh_session");
        $fwrite(file, " ds_valid ds_op ds_session\n");
    end

    // Write the pins that each edge samples
    // The values are read at the edge, before its own updates, so each line is the cycle that the edge ends.
    always @(posedge clk) begin
        $fwrite(file, "%0d", $time);
        $fwrite(file, " %0d %0d %0d %0d",
            skyros_mcg_tb.dut.u_intake.u_fifo_cpy.macro_ren, skyros_mcg_tb.dut.u_intake.u_fifo_cpy.macro_wen,
            skyros_mcg_tb.dut.u_intake.u_fifo_rel.macro_ren, skyros_mcg_tb.dut.u_intake.u_fifo_rel.macro_wen);
        $fwrite(file, " %0d %0d %0d %0d",
            skyros_mcg_tb.dut.u_config.u_cfg0.macro_ce, skyros_mcg_tb.dut.u_config.u_cfg0.macro_we,
            skyros_mcg_tb.dut.u_config.u_cfg1.macro_ce, skyros_mcg_tb.dut.u_config.u_cfg1.macro_we);
        $fwrite(file, " %0d %0d %0d %0d %0d %0d %0d %0d",
            skyros_mcg_tb.dut.u_meter.u_state0.macro_ren, skyros_mcg_tb.dut.u_meter.u_state0.macro_wen,
            skyros_mcg_tb.dut.u_meter.u_state1.macro_ren, skyros_mcg_tb.dut.u_meter.u_state1.macro_wen,
            skyros_mcg_tb.dut.u_meter.u_state2.macro_ren, skyros_mcg_tb.dut.u_meter.u_state2.macro_wen,
            skyros_mcg_tb.dut.u_meter.u_state3.macro_ren, skyros_mcg_tb.dut.u_meter.u_state3.macro_wen);
        $fwrite(file, " %0d %0d %0d %0d %0d %0d %0d %0d",
            skyros_mcg_tb.dut.u_counters.u_count0.macro_ren, skyros_mcg_tb.dut.u_counters.u_count0.macro_wen,
            skyros_mcg_tb.dut.u_counters.u_count1.macro_ren, skyros_mcg_tb.dut.u_counters.u_count1.macro_wen,
            skyros_mcg_tb.dut.u_counters.u_count2.macro_ren, skyros_mcg_tb.dut.u_counters.u_count2.macro_wen,
            skyros_mcg_tb.dut.u_counters.u_count3.macro_ren, skyros_mcg_tb.dut.u_counters.u_count3.macro_wen);
        $fwrite(file, " %0d %0d %0d %0d %0d",
            skyros_mcg_tb.dut.u_intake.reset_n, skyros_mcg_tb.dut.u_intake.bist_mode,
            skyros_mcg_tb.dut.u_intake.bist_read, skyros_mcg_tb.dut.u_intake.bist_write,
            skyros_mcg_tb.dut.u_intake.sweep_active);
        $fwrite(file, " %0d %0d %0d %0d %0d %0d",
            skyros_mcg_tb.dut.u_intake.cpy_in_valid, skyros_mcg_tb.dut.u_intake.cpy_macro_count,
            skyros_mcg_tb.dut.u_intake.cpy_read_d1, skyros_mcg_tb.dut.u_intake.cpy_read_d2,
            skyros_mcg_tb.dut.u_intake.cpy_count, skyros_mcg_tb.dut.u_intake.cpy_slot0[45:37]);
        $fwrite(file, " %0d %0d %0d %0d %0d %0d",
            skyros_mcg_tb.dut.u_intake.rel_in_valid, skyros_mcg_tb.dut.u_intake.rel_macro_count,
            skyros_mcg_tb.dut.u_intake.rel_read_d1, skyros_mcg_tb.dut.u_intake.rel_read_d2,
            skyros_mcg_tb.dut.u_intake.rel_count, skyros_mcg_tb.dut.u_intake.rel_slot0[45:37]);
        $fwrite(file, " %0d %0d %0d %0d %0d %0d",
            skyros_mcg_tb.dut.u_intake.apb_latched, skyros_mcg_tb.dut.u_intake.apb_op,
            skyros_mcg_tb.dut.u_intake.apb_req_addr[11:3], skyros_mcg_tb.dut.u_intake.refresh_due,
            skyros_mcg_tb.dut.u_intake.refresh_forced, skyros_mcg_tb.dut.u_intake.refresh_session);
        $fwrite(file, " %0d %0d %0d\n",
            skyros_mcg_tb.dut.u_intake.ds_valid, skyros_mcg_tb.dut.u_intake.ds_op,
            skyros_mcg_tb.dut.u_intake.ds_session);
    end

    // Close the file at the end of the run
    final begin
        $fclose(file);
    end

endmodule

bind skyros_mcg_tb memory_probe u_memory_probe (.clk(clk));
