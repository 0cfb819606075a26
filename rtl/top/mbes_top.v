// Receive image top level: pads, clocks, resets and the main path.
`default_nettype none
module mbes_top (
    // FRONT-END BOARDS
    input  wire        fe_a_clk,
    input  wire        fe_a_lane0,
    input  wire        fe_a_lane1,
    output wire        fe_a_sclk,
    output wire        fe_a_sync,
    input  wire        fe_b_clk,
    input  wire        fe_b_lane0,
    input  wire        fe_b_lane1,
    output wire        fe_b_sclk,
    output wire        fe_b_sync,
    input  wire        fe_c_clk,
    input  wire        fe_c_lane0,
    input  wire        fe_c_lane1,
    output wire        fe_c_sclk,
    output wire        fe_c_sync,
    input  wire        fe_d_clk,
    input  wire        fe_d_lane0,
    input  wire        fe_d_lane1,
    output wire        fe_d_sclk,
    output wire        fe_d_sync,

    // REFERENCES
    input  wire        ref_clk_24m,
    input  wire        eth_clk_25m,

    // RGMII PHY
    input  wire        rgmii_rxc,
    input  wire        rgmii_rx_ctl,
    input  wire [3:0]  rgmii_rxd,
    output wire        rgmii_txc,
    output wire        rgmii_tx_ctl,
    output wire [3:0]  rgmii_txd,
    output wire        mdc,
    inout  wire        mdio,
    output wire        phy_reset_n,

    // SDRAM
    output wire        sdram_clk,
    output wire        sdram_cke,
    output wire        sdram_cs_n,
    output wire        sdram_ras_n,
    output wire        sdram_cas_n,
    output wire        sdram_we_n,
    output wire [1:0]  sdram_ba,
    output wire [12:0] sdram_a,
    output wire [1:0]  sdram_dqm,
    inout  wire [15:0] sdram_dq,

    // BOARD
    input  wire        pps_in,
    input  wire        reset_n,
    output wire [3:0]  led,
    output wire        programn_out,
    inout  wire [3:0]  spare,

    // CONFIGURATION FLASH
    output wire        flash_cs_n,
    inout  wire        flash_mosi,
    inout  wire        flash_miso,
    inout  wire        flash_wp_n,
    inout  wire        flash_hold_n

`ifdef SIM_DIRECT_CLOCKS
    ,
    input  wire        sim_clk_dsp,
    input  wire        sim_sdram_clk_shifted,
    input  wire        sim_eth_tx_clk,
    input  wire        sim_eth_txc_clk,
    input  wire        sim_pll_a_locked,
    input  wire        sim_pll_b_locked,
    output wire        sim_flash_sck             // the clock into USRMCLK
`endif
);

    // CLOCKS

    wire clk_dsp;
    wire sdram_clk_shifted;
    wire eth_tx_clk;
    wire eth_txc_clk;
    wire pll_a_locked;
    wire pll_b_locked;

`ifdef SIM_DIRECT_CLOCKS
    assign clk_dsp           = sim_clk_dsp;
    assign sdram_clk_shifted = sim_sdram_clk_shifted;
    assign eth_tx_clk        = sim_eth_tx_clk;
    assign eth_txc_clk       = sim_eth_txc_clk;
    assign pll_a_locked      = sim_pll_a_locked;
    assign pll_b_locked      = sim_pll_b_locked;
`else
    mbes_clocks clocks (
        .ref_clk_24m      (ref_clk_24m),
        .eth_clk_25m      (eth_clk_25m),
        .clk_dsp          (clk_dsp),
        .sdram_clk_shifted(sdram_clk_shifted),
        .dsp_locked       (pll_a_locked),
        .eth_tx_clk       (eth_tx_clk),
        .eth_txc_clk      (eth_txc_clk),
        .eth_locked       (pll_b_locked)
    );
`endif

    // RESETS

    wire rst_dsp;
    wire rst_eth_tx;
    wire rst_eth_rx;
    wire rst_sdram;
    wire eth_rx_clk;
    wire rxc_stopped;

    reset_sync dsp_reset (
        .clk    (clk_dsp),
        .rst_in (~reset_n | ~pll_a_locked),
        .rst_out(rst_dsp)
    );

    // CLK_DSP RESET TREE
    // One synchronizer per unit, all fed from the root, so every unit leaves
    // reset on the same clock while each reset net stays local to its unit.
    // A single net to every flip-flop routed at 17 ns in the full device.
    wire       rst_links;
    wire [3:0] rst_sectors;
    wire       rst_beams;
    wire       rst_host;
    wire       rst_ethernet;
    wire       rst_pads;

    reset_sync links_reset (.clk(clk_dsp), .rst_in(rst_dsp), .rst_out(rst_links));
    reset_sync beams_reset (.clk(clk_dsp), .rst_in(rst_dsp), .rst_out(rst_beams));
    reset_sync host_reset (.clk(clk_dsp), .rst_in(rst_dsp), .rst_out(rst_host));
    reset_sync ethernet_reset (.clk(clk_dsp), .rst_in(rst_dsp), .rst_out(rst_ethernet));
    reset_sync pads_reset (.clk(clk_dsp), .rst_in(rst_dsp), .rst_out(rst_pads));

    genvar tree;
    generate
        for (tree = 0; tree < 4; tree = tree + 1) begin : sector_resets
            reset_sync sector_reset (.clk(clk_dsp), .rst_in(rst_dsp), .rst_out(rst_sectors[tree]));
        end
    endgenerate

    reset_sync eth_tx_reset (
        .clk    (eth_tx_clk),
        .rst_in (rst_dsp | ~pll_b_locked),
        .rst_out(rst_eth_tx)
    );

    reset_sync eth_rx_reset (
        .clk    (eth_rx_clk),
        .rst_in (rst_dsp | rxc_stopped),
        .rst_out(rst_eth_rx)
    );

    reset_sync sdram_reset (
        .clk    (sdram_clk_shifted),
        .rst_in (rst_dsp),
        .rst_out(rst_sdram)
    );

    // RXC activity, seen from clk_dsp because a stopped domain cannot report itself
    // No reset here: a reset held by a stopped RXC would keep the detector stopped
    reg rxc_toggle = 1'b0;
    always @(posedge eth_rx_clk)
        rxc_toggle <= ~rxc_toggle;

    wire rxc_toggle_synced;
    sync_bit rxc_sync (
        .clk(clk_dsp),
        .rst(1'b0),
        .in (rxc_toggle),
        .out(rxc_toggle_synced)
    );

    reg       rxc_toggle_seen;
    reg [6:0] rxc_quiet;
    reg       rxc_stopped_reg;
    always @(posedge clk_dsp or posedge rst_dsp)
        if (rst_dsp) begin
            rxc_toggle_seen <= 1'b0;
            rxc_quiet       <= 7'd0;
            rxc_stopped_reg <= 1'b0;
        end else begin
            rxc_toggle_seen <= rxc_toggle_synced;
            if (rxc_toggle_synced != rxc_toggle_seen) begin
                rxc_quiet       <= 7'd0;
                rxc_stopped_reg <= 1'b0;
            end else if (rxc_quiet != 7'd127) begin
                rxc_quiet <= rxc_quiet + 7'd1;
            end else begin
                rxc_stopped_reg <= 1'b1;
            end
        end
    assign rxc_stopped = rxc_stopped_reg;

    // TIME BASE AND BEAM PATH SIGNALS

    wire        sample_strobe;
    wire [6:0]  phase;
    wire [11:0] sample_mod;
    wire        output_strobe;
    wire        sync_strobe;
    wire        sample_clock_level;
    wire        sync_line_level;
    wire [31:0] ping_number;
    wire        ping_running;

    // FRONT-END LINKS

    wire [3:0]  link_clk;
    wire [3:0]  link_rst;
    wire [3:0]  link_restart;
    wire [31:0] lane_bits;
    wire [55:0] link_delay;
    wire [3:0]  pad_clk   = {fe_d_clk, fe_c_clk, fe_b_clk, fe_a_clk};
    wire [3:0]  pad_lane0 = {fe_d_lane0, fe_c_lane0, fe_b_lane0, fe_a_lane0};
    wire [3:0]  pad_lane1 = {fe_d_lane1, fe_c_lane1, fe_b_lane1, fe_a_lane1};
    wire [3:0]  pad_sclk;
    wire [3:0]  pad_sync;

    assign {fe_d_sclk, fe_c_sclk, fe_b_sclk, fe_a_sclk} = pad_sclk;
    assign {fe_d_sync, fe_c_sync, fe_b_sync, fe_a_sync} = pad_sync;

    genvar board;
    generate
        for (board = 0; board < 4; board = board + 1) begin : link_pads
            link_io pads (
                .control_clk  (clk_dsp),
                .control_reset(rst_pads),
                .restart      (link_restart[board]),
                .lane0_delay  (link_delay[14*board +: 7]),
                .lane1_delay  (link_delay[14*board + 7 +: 7]),
                .ready        (),
                .sample_clock (sample_clock_level),
                .ping_sync    (sync_line_level),
                .pad_clk      (pad_clk[board]),
                .pad_lane0    (pad_lane0[board]),
                .pad_lane1    (pad_lane1[board]),
                .pad_sclk     (pad_sclk[board]),
                .pad_sync     (pad_sync[board]),
                .link_clk     (link_clk[board]),
                .link_reset   (),
                .lane0_data   (lane_bits[8*board +: 4]),
                .lane1_data   (lane_bits[8*board + 4 +: 4])
            );
        end
    endgenerate

    wire         bus_valid;
    wire [5:0]   bus_slot;
    wire [15:0]  bus_data0;
    wire [15:0]  bus_data1;
    wire [11:0]  bus_sample_mod;
    wire [3:0]   link_locked;
    wire [3:0]   link_in_use;
    wire         missing_event;
    wire [127:0] crc_errors;
    wire [127:0] code_errors;
    wire [127:0] index_errors;
    wire [127:0] missing_samples;
    wire [127:0] restarts;
    wire [63:0]  fe_status;
    wire [4:0]   align_latency;
    wire [3:0]   restart_request;

    link_path links (
        .clk_dsp        (clk_dsp),
        .rst_dsp        (rst_links),
        .link_clk       (link_clk),
        .link_rst       (link_rst),
        .link_restart   (link_restart),
        .lane_bits      (lane_bits),
        .sample_strobe  (sample_strobe),
        .phase          (phase),
        .sample_mod     (sample_mod),
        .sync_strobe    (sync_strobe),
        .align_latency  (align_latency),
        .restart_request(restart_request),
        .bus_valid      (bus_valid),
        .bus_slot       (bus_slot),
        .bus_data0      (bus_data0),
        .bus_data1      (bus_data1),
        .bus_sample_mod (bus_sample_mod),
        .link_locked    (link_locked),
        .link_in_use    (link_in_use),
        .missing_event  (missing_event),
        .crc_errors     (crc_errors),
        .code_errors    (code_errors),
        .index_errors   (index_errors),
        .missing_samples(missing_samples),
        .restarts       (restarts),
        .fe_status      (fe_status)
    );

    // SECTOR MIXERS AND DECIMATING FILTERS

    wire [3:0]   ring_we;
    wire [23:0]  ring_element;
    wire [23:0]  ring_slot;
    wire [143:0] ring_data0;
    wire [143:0] ring_data1;
    wire [3:0]   ddc_saturation_event;
    wire [127:0] ddc_saturation_count;

    // The bus crosses the die to all four sectors, so each sector takes it
    // through its own register stage placed between the aligner and the sector
    genvar sector;
    generate
        for (sector = 0; sector < 4; sector = sector + 1) begin : sectors
            wire        sector_bus_valid;
            wire [5:0]  sector_bus_slot;
            wire [15:0] sector_bus_data0;
            wire [15:0] sector_bus_data1;
            wire [11:0] sector_bus_sample_mod;

            bus_stage bus (
                .clk           (clk_dsp),
                .rst           (rst_sectors[sector]),
                .in_valid      (bus_valid),
                .in_slot       (bus_slot),
                .in_data0      (bus_data0),
                .in_data1      (bus_data1),
                .in_sample_mod (bus_sample_mod),
                .out_valid     (sector_bus_valid),
                .out_slot      (sector_bus_slot),
                .out_data0     (sector_bus_data0),
                .out_data1     (sector_bus_data1),
                .out_sample_mod(sector_bus_sample_mod)
            );

            sector_ddc #(
                .K(17 + 2 * sector)
            ) ddc (
                .clk             (clk_dsp),
                .rst             (rst_sectors[sector]),
                .bus_valid       (sector_bus_valid),
                .bus_slot        (sector_bus_slot),
                .bus_data0       (sector_bus_data0),
                .bus_data1       (sector_bus_data1),
                .bus_sample_mod  (sector_bus_sample_mod),
                .ring_we         (ring_we[sector]),
                .ring_element    (ring_element[6*sector +: 6]),
                .ring_slot       (ring_slot[6*sector +: 6]),
                .ring_data0      (ring_data0[36*sector +: 36]),
                .ring_data1      (ring_data1[36*sector +: 36]),
                .saturation_event(ddc_saturation_event[sector]),
                .saturation_count(ddc_saturation_count[32*sector +: 32])
            );
        end
    endgenerate

    // RINGS, BEAMFORMERS, STEERING AND PING TIMING

    wire          ping_enable;
    wire [15:0]   spare_ping_period;
    wire [15:0]   spare_window;
    wire [7:0]    spare_tx_lead;
    wire [5:0]    spare_base_lag;
    wire [71:0]   spare_tx_offset;
    wire [19:0]   spare_shift;
    wire          commit_pending;
    wire [31:0]   commit_ping;
    wire          spare_dirty;
    wire          spare_period_ok;
    wire          swap_event;
    wire          kept_event;
    wire          table_we;
    wire [8:0]    table_addr;
    wire [31:0]   table_wdata;
    wire [31:0]   table_rdata;
    wire [127:0]  lag_clamp_count;
    wire [127:0]  requant_saturation_count;
    wire          beam_valid;
    wire [5:0]    beam_index;
    wire [15:0]   beam_range;
    wire          beam_last_range;
    wire [63:0]   beam_i;
    wire [63:0]   beam_q;
    wire [3:0]    beam_saturated;
    wire [31:0]   beam_ping;
    wire [7:0]    beam_ping_flags;
    wire [3:0]    beam_links_out;
    wire [47:0]   beam_tx_remainder;

    beam_path beams (
        .clk                     (clk_dsp),
        .rst                     (rst_beams),
        .ring_we                 (ring_we),
        .ring_element            (ring_element),
        .ring_slot               (ring_slot),
        .ring_data0              (ring_data0),
        .ring_data1              (ring_data1),
        .ddc_saturation_event    (ddc_saturation_event),
        .ping_enable             (ping_enable),
        .spare_ping_period       (spare_ping_period),
        .spare_window            (spare_window),
        .spare_tx_lead           (spare_tx_lead),
        .spare_base_lag          (spare_base_lag),
        .spare_tx_offset         (spare_tx_offset),
        .spare_shift             (spare_shift),
        .commit_pending          (commit_pending),
        .commit_ping             (commit_ping),
        .spare_dirty             (spare_dirty),
        .spare_period_ok         (spare_period_ok),
        .swap_event              (swap_event),
        .kept_event              (kept_event),
        .table_we                (table_we),
        .table_addr              (table_addr),
        .table_wdata             (table_wdata),
        .table_rdata             (table_rdata),
        .link_in_use             (link_in_use),
        .missing_event           (missing_event),
        .align_latency           (align_latency),
        .sample_strobe           (sample_strobe),
        .phase                   (phase),
        .sample_mod              (sample_mod),
        .output_strobe           (output_strobe),
        .sync_strobe             (sync_strobe),
        .sample_clock_level      (sample_clock_level),
        .sync_line_level         (sync_line_level),
        .ping_number             (ping_number),
        .ping_running            (ping_running),
        .lag_clamp_count         (lag_clamp_count),
        .requant_saturation_count(requant_saturation_count),
        .beam_valid              (beam_valid),
        .beam_index              (beam_index),
        .beam_range              (beam_range),
        .beam_last_range         (beam_last_range),
        .beam_i                  (beam_i),
        .beam_q                  (beam_q),
        .beam_saturated          (beam_saturated),
        .beam_ping               (beam_ping),
        .beam_ping_flags         (beam_ping_flags),
        .beam_links_out          (beam_links_out),
        .beam_tx_remainder       (beam_tx_remainder)
    );

    // REGISTERS, CONTROL AND PACKETIZER

    wire        rx_valid;
    wire [7:0]  rx_data;
    wire        rx_last;
    wire        rx_ready;
    wire        reply_valid;
    wire [7:0]  reply_data;
    wire        reply_last;
    wire        reply_ready;
    wire        beam_tx_valid;
    wire [7:0]  beam_tx_data;
    wire        beam_tx_last;
    wire        beam_tx_ready;
    wire        beam_tx_room;
    wire        beam_tx_room_two;
    wire        beam_tx_abort;
    wire        sdram_pad_cke;
    wire        sdram_pad_cs_n;
    wire        sdram_pad_ras_n;
    wire        sdram_pad_cas_n;
    wire        sdram_pad_we_n;
    wire [1:0]  sdram_pad_ba;
    wire [12:0] sdram_pad_a;
    wire [1:0]  sdram_pad_dqm;
    wire [15:0] sdram_pad_dq_out;
    wire        sdram_pad_dq_oe;
    wire [15:0] sdram_pad_dq_in;
    wire [47:0] device_mac;
    wire [31:0] device_ip;
    wire [31:0] rx_fcs_errors;
    wire [31:0] rx_dropped;
    wire [31:0] tx_lost;
    wire [1:0]  pll_locked_synced;
    wire        pps_synced;
    wire        dtr_start;
    wire [7:0]  dtr_out;
    wire        flash_sck;
    wire        flash_mosi_out;
    wire        programn_drive;

    sync_bit #(
        .WIDTH(3)
    ) board_inputs (
        .clk(clk_dsp),
        .rst(rst_dsp),
        .in ({pps_in, pll_b_locked, pll_a_locked}),
        .out({pps_synced, pll_locked_synced})
    );

    host_path host (
        .clk                     (clk_dsp),
        .rst                     (rst_host),
        .rx_valid                (rx_valid),
        .rx_data                 (rx_data),
        .rx_last                 (rx_last),
        .rx_ready                (rx_ready),
        .reply_valid             (reply_valid),
        .reply_data              (reply_data),
        .reply_last              (reply_last),
        .reply_ready             (reply_ready),
        .beam_tx_valid           (beam_tx_valid),
        .beam_tx_data            (beam_tx_data),
        .beam_tx_last            (beam_tx_last),
        .beam_tx_abort           (beam_tx_abort),
        .beam_tx_ready           (beam_tx_ready),
        .beam_tx_room            (beam_tx_room),
        .beam_tx_room_two        (beam_tx_room_two),
        .device_mac              (device_mac),
        .device_ip               (device_ip),
        .rx_fcs_errors           (rx_fcs_errors),
        .rx_dropped              (rx_dropped),
        .tx_lost                 (tx_lost),
        .beam_valid              (beam_valid),
        .beam_index              (beam_index),
        .beam_range              (beam_range),
        .beam_last_range         (beam_last_range),
        .beam_i                  (beam_i),
        .beam_q                  (beam_q),
        .beam_saturated          (beam_saturated),
        .beam_ping               (beam_ping),
        .beam_ping_flags         (beam_ping_flags),
        .beam_links_out          (beam_links_out),
        .beam_tx_remainder       (beam_tx_remainder),
        .ping_enable             (ping_enable),
        .spare_ping_period       (spare_ping_period),
        .spare_window            (spare_window),
        .spare_tx_lead           (spare_tx_lead),
        .spare_base_lag          (spare_base_lag),
        .spare_tx_offset         (spare_tx_offset),
        .spare_shift             (spare_shift),
        .commit_pending          (commit_pending),
        .commit_ping             (commit_ping),
        .spare_dirty             (spare_dirty),
        .spare_period_ok         (spare_period_ok),
        .swap_event              (swap_event),
        .kept_event              (kept_event),
        .table_we                (table_we),
        .table_addr              (table_addr),
        .table_wdata             (table_wdata),
        .table_rdata             (table_rdata),
        .sync_strobe             (sync_strobe),
        .ping_number             (ping_number),
        .ping_running            (ping_running),
        .lag_clamp_count         (lag_clamp_count),
        .requant_saturation_count(requant_saturation_count),
        .ddc_saturation_count    (ddc_saturation_count),
        .align_latency           (align_latency),
        .restart_request         (restart_request),
        .link_delay              (link_delay),
        .link_locked             (link_locked),
        .link_in_use             (link_in_use),
        .crc_errors              (crc_errors),
        .code_errors             (code_errors),
        .index_errors            (index_errors),
        .missing_samples         (missing_samples),
        .restarts                (restarts),
        .fe_status               (fe_status),
        .pll_locked              (pll_locked_synced),
        .pps                     (pps_synced),
        .led                     (led),
        .dtr_start               (dtr_start),
        .dtr_out                 (dtr_out),
        .flash_sck               (flash_sck),
        .flash_cs_n              (flash_cs_n),
        .flash_mosi              (flash_mosi_out),
        .flash_miso              (flash_miso),
        .programn_drive          (programn_drive),
        .sdram_pad_cke           (sdram_pad_cke),
        .sdram_pad_cs_n          (sdram_pad_cs_n),
        .sdram_pad_ras_n         (sdram_pad_ras_n),
        .sdram_pad_cas_n         (sdram_pad_cas_n),
        .sdram_pad_we_n          (sdram_pad_we_n),
        .sdram_pad_ba            (sdram_pad_ba),
        .sdram_pad_a             (sdram_pad_a),
        .sdram_pad_dqm           (sdram_pad_dqm),
        .sdram_pad_dq_out        (sdram_pad_dq_out),
        .sdram_pad_dq_oe         (sdram_pad_dq_oe),
        .sdram_pad_dq_in         (sdram_pad_dq_in)
    );

    // TEMPERATURE SENSOR AND FLASH CLOCK

    wire [7:0] dtr_level;

    DTR temperature_sensor (
        .STARTPULSE(dtr_start),
        .DTROUT7   (dtr_level[7]),
        .DTROUT6   (dtr_level[6]),
        .DTROUT5   (dtr_level[5]),
        .DTROUT4   (dtr_level[4]),
        .DTROUT3   (dtr_level[3]),
        .DTROUT2   (dtr_level[2]),
        .DTROUT1   (dtr_level[1]),
        .DTROUT0   (dtr_level[0])
    );

    sync_bit #(
        .WIDTH(8)
    ) dtr_sync (
        .clk(clk_dsp),
        .rst(rst_dsp),
        .in (dtr_level),
        .out(dtr_out)
    );

    // The CCLK pin is reachable only through this cell after configuration
    USRMCLK flash_clock (
        .USRMCLKI (flash_sck),
        .USRMCLKTS(1'b0)
    );

`ifdef SIM_DIRECT_CLOCKS
    assign sim_flash_sck = flash_sck;
`endif

    // ETHERNET

    wire [7:0] gmii_rx_data;
    wire       gmii_rx_dv;
    wire       gmii_rx_er;
    wire [7:0] gmii_tx_data;
    wire       gmii_tx_en;
    wire       gmii_tx_er;

    rgmii_io rgmii (
        .pad_rxc   (rgmii_rxc),
        .pad_rx_ctl(rgmii_rx_ctl),
        .pad_rxd   (rgmii_rxd),
        .pad_txc   (rgmii_txc),
        .pad_tx_ctl(rgmii_tx_ctl),
        .pad_txd   (rgmii_txd),
        .rx_clk    (eth_rx_clk),
        .rx_reset  (rst_eth_rx),
        .rx_data   (gmii_rx_data),
        .rx_dv     (gmii_rx_dv),
        .rx_er     (gmii_rx_er),
        .tx_clk    (eth_tx_clk),
        .txc_clk   (eth_txc_clk),
        .tx_reset  (rst_eth_tx),
        .tx_data   (gmii_tx_data),
        .tx_en     (gmii_tx_en),
        .tx_er     (gmii_tx_er)
    );

    eth_path ethernet (
        .clk_dsp      (clk_dsp),
        .rst_dsp      (rst_ethernet),
        .eth_rx_clk   (eth_rx_clk),
        .rst_eth_rx   (rst_eth_rx),
        .eth_tx_clk   (eth_tx_clk),
        .rst_eth_tx   (rst_eth_tx),
        .gmii_rx_data (gmii_rx_data),
        .gmii_rx_dv   (gmii_rx_dv),
        .gmii_rx_er   (gmii_rx_er),
        .gmii_tx_data (gmii_tx_data),
        .gmii_tx_en   (gmii_tx_en),
        .gmii_tx_er   (gmii_tx_er),
        .rx_valid     (rx_valid),
        .rx_data      (rx_data),
        .rx_last      (rx_last),
        .rx_ready     (rx_ready),
        .reply_valid  (reply_valid),
        .reply_data   (reply_data),
        .reply_last   (reply_last),
        .reply_ready  (reply_ready),
        .beam_tx_valid(beam_tx_valid),
        .beam_tx_data (beam_tx_data),
        .beam_tx_last (beam_tx_last),
        .beam_tx_abort(beam_tx_abort),
        .beam_tx_ready(beam_tx_ready),
        .beam_tx_room (beam_tx_room),
        .beam_tx_room_two(beam_tx_room_two),
        .device_mac   (device_mac),
        .device_ip    (device_ip),
        .rx_fcs_errors(rx_fcs_errors),
        .rx_dropped   (rx_dropped),
        .tx_packets   (),
        .tx_lost      (tx_lost)
    );

    // PHY RESET
    // Low from configuration until 2^20 clocks (10.92 ms) after the clk_dsp reset is first
    // released, and never again, so that neither a later reset nor a PLL B loss drops the PHY's link.
    reg [20:0] phy_reset_count;
    reg        phy_reset_release;

    initial begin
        phy_reset_count   = 21'd0;
        phy_reset_release = 1'b0;
    end

    always @(posedge clk_dsp) begin
        if (!rst_dsp && !phy_reset_count[20])
            phy_reset_count <= phy_reset_count + 21'd1;
        phy_reset_release <= phy_reset_count[20];
    end

    assign phy_reset_n = phy_reset_release;
    assign mdc         = 1'b0;
    assign mdio        = 1'bz;

    // SDRAM PADS
    // The pad side comes from the controller in host_path. The pads' reset has its own
    // synchronizer, because the pads sit on the top edge.
    wire rst_sdram_pads;

    reset_sync sdram_pads_reset (.clk(clk_dsp), .rst_in(rst_dsp), .rst_out(rst_sdram_pads));

    sdram_io sdram_pads (
        .clk        (clk_dsp),
        .rst        (rst_sdram_pads),
        .clk_shifted(sdram_clk_shifted),
        .rst_shifted(rst_sdram),
        .pad_cke    (sdram_pad_cke),
        .pad_cs_n   (sdram_pad_cs_n),
        .pad_ras_n  (sdram_pad_ras_n),
        .pad_cas_n  (sdram_pad_cas_n),
        .pad_we_n   (sdram_pad_we_n),
        .pad_ba     (sdram_pad_ba),
        .pad_a      (sdram_pad_a),
        .pad_dqm    (sdram_pad_dqm),
        .pad_dq_out (sdram_pad_dq_out),
        .pad_dq_oe  (sdram_pad_dq_oe),
        .pad_dq_in  (sdram_pad_dq_in),
        .sdram_clk  (sdram_clk),
        .sdram_cke  (sdram_cke),
        .sdram_cs_n (sdram_cs_n),
        .sdram_ras_n(sdram_ras_n),
        .sdram_cas_n(sdram_cas_n),
        .sdram_we_n (sdram_we_n),
        .sdram_ba   (sdram_ba),
        .sdram_a    (sdram_a),
        .sdram_dqm  (sdram_dqm),
        .sdram_dq   (sdram_dq)
    );

    // BOARD AND FLASH PINS
    // PROGRAMN is open drain in the constraints, so a 1 releases it.
    assign programn_out = ~programn_drive;
    assign spare        = 4'bz;
    assign flash_mosi   = flash_mosi_out;
    assign flash_miso   = 1'bz;
    assign flash_wp_n   = 1'b1;
    assign flash_hold_n = 1'b1;

endmodule
`default_nettype wire
