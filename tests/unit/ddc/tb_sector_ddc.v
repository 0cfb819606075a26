// Drives the element bus from model vectors and checks every DDC output word and its timing.
`timescale 1ns / 1ps
`default_nettype none
module tb_sector_ddc;

    parameter integer K = 17;
    parameter integer MAX_SAMPLES = 4096;
    parameter integer MAX_OUTPUTS = 128;

    // SETTINGS
    reg [1023:0] bus_file, expect_file;
    integer samples, outputs, first_output, expected_saturations;
    integer reset_period, reset_clock, release_period, release_clock;
    integer bus_offset;                         // clock of the period that carries slot 0, 0 to 32

    initial begin
        if (!$value$plusargs("bus=%s", bus_file)) $fatal(1, "missing +bus");
        if (!$value$plusargs("expect=%s", expect_file)) $fatal(1, "missing +expect");
        if (!$value$plusargs("samples=%d", samples)) $fatal(1, "missing +samples");
        if (!$value$plusargs("outputs=%d", outputs)) $fatal(1, "missing +outputs");
        if (!$value$plusargs("first_output=%d", first_output)) $fatal(1, "missing +first_output");
        if (!$value$plusargs("saturations=%d", expected_saturations)) $fatal(1, "missing +saturations");
        if (!$value$plusargs("reset_period=%d", reset_period)) reset_period = -1;
        if (!$value$plusargs("reset_clock=%d", reset_clock)) reset_clock = 0;
        if (!$value$plusargs("release_period=%d", release_period)) release_period = -1;
        if (!$value$plusargs("release_clock=%d", release_clock)) release_clock = 0;
        if (!$value$plusargs("bus_offset=%d", bus_offset)) bus_offset = 5;
        if (bus_offset < 0 || bus_offset > 32) $fatal(1, "bus offset out of range");
        if (samples > MAX_SAMPLES || outputs > MAX_OUTPUTS) $fatal(1, "vector set too large");
    end

    reg [15:0] bus_words [0:MAX_SAMPLES*96-1];
    reg [17:0] expect_words [0:MAX_OUTPUTS*192-1];
    initial begin
        #1;
        $readmemh(bus_file, bus_words, 0, samples * 96 - 1);
        $readmemh(expect_file, expect_words, 0, outputs * 192 - 1);
    end

    // DEVICE
    reg         clk = 1'b0;
    reg         rst = 1'b0;
    reg         bus_valid = 1'b0;
    reg  [5:0]  bus_slot = 6'd0;
    reg  [15:0] bus_data0 = 16'd0, bus_data1 = 16'd0;
    reg  [11:0] bus_sample_mod = 12'd0;
    wire        ring_we, saturation_event;
    wire [5:0]  ring_element, ring_slot;
    wire [35:0] ring_data0, ring_data1;
    wire [31:0] saturation_count;

    sector_ddc #(.K(K)) dut (
        .clk              (clk),
        .rst              (rst),
        .bus_valid        (bus_valid),
        .bus_slot         (bus_slot),
        .bus_data0        (bus_data0),
        .bus_data1        (bus_data1),
        .bus_sample_mod   (bus_sample_mod),
        .ring_we          (ring_we),
        .ring_element     (ring_element),
        .ring_slot        (ring_slot),
        .ring_data0       (ring_data0),
        .ring_data1       (ring_data1),
        .saturation_event (saturation_event),
        .saturation_count (saturation_count)
    );

    always #5.208 clk = ~clk;

    // RESULTS
    integer passed = 0, failed = 0, reported = 0;

    task fail(input [8*80-1:0] what, input integer m, input integer element);
        begin
            failed = failed + 1;
            if (reported < 20) begin
                $display("FAIL %0s: m %0d element %0d at %0t", what, m, element, $time);
                reported = reported + 1;
            end
        end
    endtask

    // BUS AND RESET
    // The bus runs from n = 0 with no gaps. The reset, when asked for, is
    // asserted between clock edges and released on an edge.
    integer n = 0, clock_in_period = 0;
    integer bus_period = -1;                    // n of the last slot 0 driven

    initial begin
        #1 rst = 1'b1;
        repeat (20) @(posedge clk);
        rst <= 1'b0;
    end

    always @(posedge clk) begin
        if (n == reset_period && clock_in_period == reset_clock) begin
            #2 rst = 1'b1;
        end
        if (n == release_period && clock_in_period == release_clock)
            rst <= 1'b0;
    end

    always @(posedge clk) begin
        if (!rst || n > 0 || clock_in_period > 0) begin
            if (clock_in_period >= bus_offset && clock_in_period < bus_offset + 48) begin
                bus_valid      <= 1'b1;
                bus_slot       <= clock_in_period - bus_offset;
                bus_sample_mod <= n % 2560;
                bus_data0      <= (n < samples) ? bus_words[n * 96 + (clock_in_period - bus_offset) * 2] : 16'd0;
                bus_data1      <= (n < samples) ? bus_words[n * 96 + (clock_in_period - bus_offset) * 2 + 1] : 16'd0;
                if (clock_in_period == bus_offset)
                    bus_period <= n;
            end else begin
                bus_valid <= 1'b0;
                bus_slot  <= 6'bx;
                bus_data0 <= 16'bx;
                bus_data1 <= 16'bx;
            end
            if (clock_in_period == 79) begin
                clock_in_period <= 0;
                n <= n + 1;
            end else
                clock_in_period <= clock_in_period + 1;
        end
    end

    // OUTPUT CHECKS
    // y[m] must be written in output period m + 1 and be complete when output
    // period m + 2 starts, both counted on the bus. A reset case checks only
    // what is written after the release.
    reg [47:0] written [0:MAX_OUTPUTS-1];
    reg        checking;
    integer    index, m, e, base;
    initial begin
        #1 checking = (reset_period < 0);
        for (index = 0; index < MAX_OUTPUTS; index = index + 1)
            written[index] = 48'd0;
    end

    always @(posedge clk) begin
        if (reset_period >= 0 && n == release_period && clock_in_period == release_clock)
            checking = 1'b1;

        if (ring_we && rst)
            fail("ring write in reset", -1, -1);
        if (saturation_event && !ring_we)
            fail("saturation event without a ring write", -1, -1);

        if (ring_we && !rst && checking) begin
            m = bus_period / 40 - 1;
            e = ring_element;
            if (bus_period < 0 || ring_slot != (m & 63))
                fail("ring slot outside its output period", m, e);
            else if (m < first_output || m >= first_output + outputs)
                fail("output outside the expected range", m, e);
            else if (e > 47)
                fail("element out of range", m, e);
            else begin
                base = (m - first_output) * 192;
                if (written[m - first_output][e])
                    fail("element written twice", m, e);
                written[m - first_output][e] = 1'b1;
                if (ring_data0 == {expect_words[base + 2 * e], expect_words[base + 2 * e + 1]})
                    passed = passed + 1;
                else begin
                    fail("lane 0 word", m, e);
                    if (reported < 20)
                        $display("     got %h %h expected %h %h", ring_data0[35:18], ring_data0[17:0],
                                 expect_words[base + 2 * e], expect_words[base + 2 * e + 1]);
                end
                if (ring_data1 == {expect_words[base + 96 + 2 * e], expect_words[base + 97 + 2 * e]})
                    passed = passed + 1;
                else begin
                    fail("lane 1 word", m, e + 48);
                    if (reported < 20)
                        $display("     got %h %h expected %h %h", ring_data1[35:18], ring_data1[17:0],
                                 expect_words[base + 96 + 2 * e], expect_words[base + 97 + 2 * e]);
                end
            end
        end

        if (bus_valid && bus_slot == 6'd0 && bus_sample_mod % 40 == 0 && !rst && checking) begin
            m = bus_period / 40 - 2;
            if (m >= first_output && m < first_output + outputs) begin
                if (written[m - first_output] == {48{1'b1}})
                    passed = passed + 1;
                else
                    fail("output incomplete when its deadline passed", m, -1);
            end
            if (m == first_output + outputs - 1) begin
                if (saturation_count == expected_saturations)
                    passed = passed + 1;
                else begin
                    fail("saturation count", m, -1);
                    $display("     saturation count %0d, model %0d", saturation_count, expected_saturations);
                end
                $display("K %0d: outputs %0d to %0d, %0d saturations", K, first_output,
                         first_output + outputs - 1, saturation_count);
                $display("%0d passed, %0d failed", passed, failed);
                $finish;
            end
        end
    end

    initial begin
        #2_000_000_000;
        fail("time-out", -1, -1);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
`default_nettype wire
