// Top-level port trace

`timescale 1ns / 1ps

module port_probe (
    input wire        clk,
    input wire        rst_n,
    input wire        eg_cpy_valid,
    input wire        eg_cpy_ready,
    input wire [8:0]  eg_cpy_session,
    input wire [1:0]  eg_cpy_type,
    input wire [13:0] eg_cpy_length,
    input wire [20:0] eg_cpy_handle,
    input wire        eg_rel_valid,
    input wire        eg_rel_ready,
    input wire [8:0]  eg_rel_session,
    input wire [1:0]  eg_rel_type,
    input wire [13:0] eg_rel_length,
    input wire [20:0] eg_rel_handle,
    input wire        bm_valid,
    input wire [1:0]  bm_kind,
    input wire [8:0]  bm_session,
    input wire [1:0]  bm_type,
    input wire [13:0] bm_length,
    input wire [20:0] bm_handle,
    input wire        pclk,
    input wire        presetn,
    input wire        apb_psel,
    input wire        apb_penable,
    input wire        apb_pwrite,
    input wire [15:0] apb_paddr,
    input wire [31:0] apb_pwdata,
    input wire [31:0] apb_prdata,
    input wire        apb_pready,
    input wire        apb_pslverr,
    input wire        apb_irq,
    input wire        tck,
    input wire        trst_n,
    input wire        jtag_tms,
    input wire        jtag_tdi,
    input wire        jtag_tdo,
    input wire        scan_en,
    input wire [15:0] scan_in,
    input wire [15:0] scan_out
);

    string  path;
    integer file;

    // Open the trace and name the columns
    initial begin
        if (!$value$plusargs("port_trace=%s", path)) begin
            $display("PORT PROBE ERROR: no +port_trace=FILE");
            $fatal(1);
        end
        file = $fopen(path, "w");
        if (file == 0) begin
            $display("PORT PROBE ERROR: cannot write %s", path);
            $fatal(1);
        end
        $fwrite(file, "# time_ns clk pclk tck rst_n presetn trst_n");
        $fwrite(file, " eg_cpy_valid eg_cpy_ready eg_cpy_session eg_cpy_type eg_cpy_length eg_cpy_handle");
        $fwrite(file, " eg_rel_valid eg_rel_ready eg_rel_session eg_rel_type eg_rel_length eg_rel_handle");
        $fwrite(file, " bm_valid bm_kind bm_session bm_type bm_length bm_handle");
        $fwrite(file, " apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata apb_prdata apb_pready apb_pslverr apb_irq");
        $fwrite(file, " jtag_tms jtag_tdi jtag_tdo scan_en scan_in scan_out\n");
    end

    // Write every port one picosecond after each clock edge
    // The line is written after the edge's updates have settled, so the order in which a simulator runs the
    // processes of one instant can't move a value from one line to the next. Edges of two clocks at one instant
    // share a line, which holds the level of every clock.
    always @(posedge clk or negedge clk or posedge pclk or negedge pclk or posedge tck or negedge tck) begin
        #0.001;
        $fwrite(file, "%0.3f %b %b %b %b %b %b", $realtime, clk, pclk, tck, rst_n, presetn, trst_n);
        $fwrite(file, " %b %b %h %h %h %h", eg_cpy_valid, eg_cpy_ready, eg_cpy_session, eg_cpy_type,
            eg_cpy_length, eg_cpy_handle);
        $fwrite(file, " %b %b %h %h %h %h", eg_rel_valid, eg_rel_ready, eg_rel_session, eg_rel_type,
            eg_rel_length, eg_rel_handle);
        $fwrite(file, " %b %h %h %h %h %h", bm_valid, bm_kind, bm_session, bm_type, bm_length, bm_handle);
        $fwrite(file, " %b %b %b %h %h %h %b %b %b", apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata,
            apb_prdata, apb_pready, apb_pslverr, apb_irq);
        $fwrite(file, " %b %b %b %b %h %h\n", jtag_tms, jtag_tdi, jtag_tdo, scan_en, scan_in, scan_out);
    end

    // Close the trace at the end of the run
    final begin
        $fclose(file);
    end

endmodule

bind skyros_mcg port_probe u_port_probe (
    .clk            (clk),
    .rst_n          (rst_n),
    .eg_cpy_valid   (eg_cpy_valid),
    .eg_cpy_ready   (eg_cpy_ready),
    .eg_cpy_session (eg_cpy_session),
    .eg_cpy_type    (eg_cpy_type),
    .eg_cpy_length  (eg_cpy_length),
    .eg_cpy_handle  (eg_cpy_handle),
    .eg_rel_valid   (eg_rel_valid),
    .eg_rel_ready   (eg_rel_ready),
    .eg_rel_session (eg_rel_session),
    .eg_rel_type    (eg_rel_type),
    .eg_rel_length  (eg_rel_length),
    .eg_rel_handle  (eg_rel_handle),
    .bm_valid       (bm_valid),
    .bm_kind        (bm_kind),
    .bm_session     (bm_session),
    .bm_type        (bm_type),
    .bm_length      (bm_length),
    .bm_handle      (bm_handle),
    .pclk           (pclk),
    .presetn        (presetn),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .apb_irq        (apb_irq),
    .tck            (tck),
    .trst_n         (trst_n),
    .jtag_tms       (jtag_tms),
    .jtag_tdi       (jtag_tdi),
    .jtag_tdo       (jtag_tdo),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
);
