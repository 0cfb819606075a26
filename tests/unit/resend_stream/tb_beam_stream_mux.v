// Self-check of beam_stream_mux with record sources and a stalling MAC.
`timescale 1ns / 1ps
`default_nettype none
module tb_beam_stream_mux;

    // CLOCK AND RESET

    reg clk = 1'b0;
    always #5.2083 clk = ~clk;

    reg rst = 1'b1;

    integer cycle = 0;
    always @(posedge clk)
        cycle <= cycle + 1;

    // DUT

    reg        live_valid = 1'b0;
    reg  [7:0] live_data = 8'd0;
    reg        live_last = 1'b0;
    reg        live_abort = 1'b0;
    wire       live_ready;
    reg        store_valid = 1'b0;
    reg  [7:0] store_data = 8'd0;
    reg        store_last = 1'b0;
    wire       store_ready;
    wire       out_valid;
    wire [7:0] out_data;
    wire       out_last;
    wire       out_abort;
    reg        out_ready = 1'b1;

    beam_stream_mux dut (
        .clk         (clk),
        .rst         (rst),
        .live_valid  (live_valid),
        .live_data   (live_data),
        .live_last   (live_last),
        .live_abort  (live_abort),
        .live_ready  (live_ready),
        .store_valid (store_valid),
        .store_data  (store_data),
        .store_last  (store_last),
        .store_ready (store_ready),
        .out_valid   (out_valid),
        .out_data    (out_data),
        .out_last    (out_last),
        .out_abort   (out_abort),
        .out_ready   (out_ready)
    );

    integer errors = 0;

    task fail(input [8*64-1:0] what);
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("FAIL cycle %0d: %0s", cycle, what);
        end
    endtask

    // RECORD SOURCES
    // Live bytes have bit 7 clear and store bytes have it set, so every byte
    // on the output names its source. The low bits count the source's bytes.
    // A source holds its byte until it is taken and may leave gaps.

    integer live_length [0:255];
    reg     live_aborted [0:255];
    integer live_queued = 0;
    integer live_started = 0;
    integer live_left = 0;
    integer live_gap = 0;               // percent of clocks without a byte
    reg     live_is_abort = 1'b0;
    reg [6:0] live_count = 7'd0;

    integer store_length [0:255];
    integer store_queued = 0;
    integer store_started = 0;
    integer store_left = 0;
    integer store_gap = 0;
    reg [6:0] store_count = 7'd0;

    integer stall = 0;                  // percent of clocks with out_ready low
    reg     sources_held = 1'b0;        // sources in reset with the DUT

    task live_record(input integer length, input aborted);
        begin
            live_length[live_queued % 256] = length;
            live_aborted[live_queued % 256] = aborted;
            live_queued = live_queued + 1;
        end
    endtask

    task store_record(input integer length);
        begin
            store_length[store_queued % 256] = length;
            store_queued = store_queued + 1;
        end
    endtask

    wire live_take  = live_valid && live_ready;
    wire store_take = store_valid && store_ready;
    wire out_take   = out_valid && out_ready;

    always @(posedge clk) begin
        if (sources_held) begin
            live_valid  <= 1'b0;
            store_valid <= 1'b0;
            live_left   = 0;
            store_left  = 0;
            live_started = live_queued;
            store_started = store_queued;
        end else begin
            if (live_take || !live_valid) begin
                if (live_left == 0 && live_started != live_queued) begin
                    live_left     = live_length[live_started % 256];
                    live_is_abort = live_aborted[live_started % 256];
                    live_started  = live_started + 1;
                end
                if (live_left != 0 && ($unsigned($random) % 100) >= live_gap) begin
                    live_valid <= 1'b1;
                    live_data  <= {1'b0, live_count};
                    live_last  <= live_left == 1;
                    live_abort <= live_left == 1 && live_is_abort;
                    live_count <= live_count + 1'b1;
                    live_left  = live_left - 1;
                end else
                    live_valid <= 1'b0;
            end

            if (store_take || !store_valid) begin
                if (store_left == 0 && store_started != store_queued) begin
                    store_left    = store_length[store_started % 256];
                    store_started = store_started + 1;
                end
                if (store_left != 0 && ($unsigned($random) % 100) >= store_gap) begin
                    store_valid <= 1'b1;
                    store_data  <= {1'b1, store_count};
                    store_last  <= store_left == 1;
                    store_count <= store_count + 1'b1;
                    store_left  = store_left - 1;
                end else
                    store_valid <= 1'b0;
            end
        end

        out_ready <= ($unsigned($random) % 100) >= stall;
    end

    // SCOREBOARD
    // Bytes taken from each source wait in order until they leave the
    // output. Records must leave whole and one at a time.

    reg [9:0] live_sent  [0:4095];
    reg [9:0] store_sent [0:4095];
    integer   live_in = 0, live_out = 0, store_in = 0, store_out = 0;

    reg  taken_open = 1'b0;             // a record has been taken and not ended
    reg  taken_live = 1'b0;
    reg  output_open = 1'b0;
    reg  output_live = 1'b0;
    reg  held_valid = 1'b0;
    reg  [9:0] held_word = 10'd0;
    reg  [9:0] expected;
    integer bytes_out = 0;
    integer live_records_out = 0;
    integer store_records_out = 0;
    integer idle_clocks = 0;

    always @(posedge clk) begin
        if (rst) begin
            if (out_valid)
                fail("out_valid during reset");
            if (live_ready || store_ready)
                fail("ready high while the multiplexer is in reset");
            live_in = 0; live_out = 0; store_in = 0; store_out = 0;
            taken_open  = 1'b0;
            output_open = 1'b0;
            held_valid  = 1'b0;
        end else begin
            // inputs
            if (live_take && store_take)
                fail("both sources taken in one clock");
            if (live_take) begin
                if (taken_open && !taken_live)
                    fail("live byte taken inside a store record");
                if (live_abort && !live_last)
                    fail("testbench: abort without last");
                live_sent[live_in % 4096] = {live_abort, live_last, live_data};
                live_in = live_in + 1;
                taken_open = !live_last;
                taken_live = 1'b1;
            end
            if (store_take) begin
                if (taken_open && taken_live)
                    fail("store byte taken inside a live record");
                if (!taken_open && live_valid)
                    fail("store record taken while a live record waited");
                store_sent[store_in % 4096] = {1'b0, store_last, store_data};
                store_in = store_in + 1;
                taken_open = !store_last;
                taken_live = 1'b0;
            end

            // output holds its byte while stalled
            if (held_valid && (!out_valid || {out_abort, out_last, out_data} !== held_word))
                fail("output byte changed while out_ready was low");
            held_valid = out_valid && !out_ready;
            held_word  = {out_abort, out_last, out_data};

            if (out_valid && ^{out_abort, out_last, out_data} === 1'bx)
                fail("unknown output byte");

            if (out_take) begin
                bytes_out = bytes_out + 1;
                if (output_open && out_data[7] == output_live)
                    fail("bytes of two sources in one output record");
                if (!out_data[7]) begin
                    if (live_out == live_in)
                        fail("live byte on the output that was never taken");
                    else begin
                        expected = live_sent[live_out % 4096];
                        live_out = live_out + 1;
                        if ({out_abort, out_last, out_data} !== expected)
                            fail("live byte lost or changed");
                    end
                end else begin
                    if (store_out == store_in)
                        fail("store byte on the output that was never taken");
                    else begin
                        expected = store_sent[store_out % 4096];
                        store_out = store_out + 1;
                        if ({out_abort, out_last, out_data} !== expected)
                            fail("store byte lost or changed");
                    end
                end
                output_open = !out_last;
                output_live = !out_data[7];
                if (out_last && !out_data[7])
                    live_records_out = live_records_out + 1;
                if (out_last && out_data[7])
                    store_records_out = store_records_out + 1;
            end

            if ((live_in - live_out) + (store_in - store_out) > 16)
                fail("more than 16 bytes held");

            if ((live_valid || store_valid || out_valid) && !out_take)
                idle_clocks = idle_clocks + 1;
            else
                idle_clocks = 0;
            if (idle_clocks == 200)
                fail("no byte moved for 200 clocks");
        end
    end

    // CASE HELPERS

    task clocks(input integer count);
        repeat (count) @(posedge clk);
    endtask

    task drain;
        integer waited;
        begin
            waited = 0;
            while ((live_started != live_queued || live_left != 0 || live_valid || store_started != store_queued
                    || store_left != 0 || store_valid || out_valid) && waited < 200000) begin
                @(posedge clk);
                waited = waited + 1;
            end
            clocks(2);
            if (live_out != live_in || store_out != store_in)
                fail("bytes left behind at the end of a step");
            if (waited == 200000)
                fail("step did not drain");
        end
    endtask

    task stall_for(input integer count);
        begin
            stall = 100;
            clocks(count);
            stall = 0;
        end
    endtask

    // The sources leave reset a clock before the DUT, so a byte is offered
    // at the first edge after the release.
    task reset_begin;
        begin
            @(negedge clk);
            rst = 1'b1;
            sources_held = 1'b1;
        end
    endtask

    task reset_end;
        begin
            @(negedge clk);
            sources_held = 1'b0;
            @(negedge clk);
            rst = 1'b0;
        end
    endtask

    task step(input [8*64-1:0] name);
        $display("STEP %0s at cycle %0d, %0d errors so far", name, cycle, errors);
    endtask

    // CASES

    integer k, length, live_before;

    initial begin
        clocks(4);
        @(negedge clk);
        rst = 1'b0;
        clocks(2);

        step("live records, no stall");
        for (k = 0; k < 4; k = k + 1)
            live_record(20 + 7 * k, 1'b0);
        drain;

        step("store record stalled in the middle");
        store_record(60);
        wait (store_in >= 20);
        stall_for(40);
        drain;

        step("live record stalled in the middle");
        live_before = live_in;
        live_record(60, 1'b0);
        wait (live_in >= live_before + 10);
        stall_for(40);
        drain;

        step("aborted live record stalled, then a store record");
        live_record(50, 1'b1);
        store_record(30);
        clocks(20);
        stall_for(35);
        drain;

        step("end answer stalled in the middle");
        store_record(38);
        clocks(10);
        stall_for(25);
        drain;

        step("both sources at an idle boundary");
        @(negedge clk);
        live_record(40, 1'b0);
        store_record(40);
        @(posedge clk);
        @(posedge clk);
        if (!(live_valid && store_valid))
            fail("testbench: sources did not start together");
        else if (!live_take || store_take)
            fail("live record not taken first at an idle boundary");
        drain;

        step("store record waits through a live record");
        live_record(80, 1'b0);
        clocks(3);
        store_record(40);
        clocks(30);
        stall_for(30);
        drain;

        step("live record waits through a store record");
        store_record(80);
        clocks(5);
        live_record(40, 1'b0);
        store_record(40);
        drain;
        if (live_records_out == 0)
            fail("no live record sent");

        step("both sources ready at the boundary after a live record");
        live_record(30, 1'b0);
        wait (live_valid && live_last);
        @(negedge clk);
        live_record(30, 1'b0);
        store_record(30);
        drain;

        step("both sources ready at the boundary after a store record");
        store_record(30);
        wait (store_valid && store_last);
        @(negedge clk);
        live_record(30, 1'b1);
        store_record(30);
        drain;

        step("both sources ready at the boundary, output full");
        live_record(30, 1'b0);
        store_record(30);
        live_record(30, 1'b0);
        store_record(30);
        clocks(8);
        stall_for(50);
        drain;

        step("reset in a live record");
        live_record(200, 1'b0);
        store_record(50);
        clocks(60);
        reset_begin;
        clocks(3);
        live_record(25, 1'b0);
        reset_end;
        @(posedge clk);
        if (!live_take)
            fail("live byte in the first clock after reset not taken");
        drain;

        step("reset in a store record, output stalled");
        store_record(200);
        live_record(20, 1'b0);
        clocks(30);
        stall = 100;
        clocks(20);
        reset_begin;
        clocks(5);
        stall = 0;
        store_record(25);
        reset_end;
        @(posedge clk);
        if (!store_take)
            fail("store byte in the first clock after reset not taken");
        drain;

        // The sources stay out of reset and keep offering their bytes, which
        // no ready may take until the multiplexer has left its reset.
        step("reset with the sources running");
        live_record(200, 1'b0);
        store_record(200);
        clocks(40);
        @(negedge clk);
        rst = 1'b1;
        clocks(6);
        if (!(live_valid || store_valid))
            fail("testbench: no byte offered through the reset");
        @(negedge clk);
        rst = 1'b0;
        @(posedge clk);
        if (!(live_take || store_take))
            fail("byte in the first clock after reset not taken");
        drain;

        step("random records, gaps and stalls");
        for (k = 0; k < 600; k = k + 1) begin
            live_gap  = ($unsigned($random) % 3) * 20;
            store_gap = ($unsigned($random) % 3) * 20;
            stall     = ($unsigned($random) % 4) * 25;
            length    = 1 + $unsigned($random) % 90;
            if ($unsigned($random) % 2)
                live_record(length, ($unsigned($random) % 8) == 0);
            else
                store_record(length);
            if (($unsigned($random) % 8) == 0)
                drain;
            else
                clocks($unsigned($random) % 60);
        end
        stall = 0;
        live_gap = 0;
        store_gap = 0;
        drain;

        $display("RESULT %0d bytes, %0d live and %0d store records out", bytes_out, live_records_out,
                 store_records_out);
        if (errors == 0)
            $display("PASS beam_stream_mux unit check");
        else
            $display("FAIL beam_stream_mux unit check, %0d errors", errors);
        $finish;
    end

    initial begin
        #50_000_000;
        $display("FAIL time-out");
        $finish;
    end

endmodule
`default_nettype wire
