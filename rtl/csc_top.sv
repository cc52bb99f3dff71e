// ============================================================================
// csc_top.sv
// Selenite-CSC top level
// ============================================================================

module csc_top (
    input  logic         clk_det,
    input  logic         rst_det_n,
    input  logic         clk_ahb,
    input  logic         rst_ahb_n,

    // row slices
    input  logic [511:0] row_pixels,
    input  logic [3:0]   row_strobe,
    input  logic         shutter,

    // readout stream
    output logic [63:0]  rdo_data,
    output logic         rdo_valid,
    output logic         rdo_last,
    input  logic         rdo_ready,

    // AHB-Lite slave
    input  logic         hsel,
    input  logic [12:0]  haddr,
    input  logic [1:0]   htrans,
    input  logic         hwrite,
    input  logic [2:0]   hsize,
    input  logic [31:0]  hwdata,
    input  logic         hready,
    output logic [31:0]  hrdata,
    output logic         hreadyout,
    output logic         hresp,

    // test
    input  logic         scan_en,
    input  logic         test_mode,
    // scan_in[8] is stitched by the flow into the clk_ahb chain
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [8:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [8:0]   scan_out
);

    // resets
    logic                   detector_sync_reset_n;
    logic                   detector_reset_n;
    logic [3:0]             strip_reset_n;
    logic                   detector_bridge_reset_n;
    logic                   ahb_reset_n;
    logic                   ahb_bridge_reset_n;
    logic                   detector_in_reset_ahb;

    // bridge
    logic                   bridge_request;
    logic [10:0]            bridge_address;
    logic                   bridge_write;
    logic [31:0]            bridge_write_data;
    logic                   bridge_acknowledge;
    logic [31:0]            bridge_read_data;
    logic                   bridge_error;

    // configuration and its stations
    logic [7:0]             noise_floor;
    logic [3:0][10:0]       thresholds;
    logic                   count_enable;
    logic [7:0]             east_noise_floor;
    logic [3:0][10:0]       east_thresholds;
    logic                   east_count_enable;
    logic [7:0]             west_noise_floor;
    logic [3:0][10:0]       west_thresholds;
    logic                   west_count_enable;

    // frame control
    logic [3:0]             strip_shutter;
    logic                   shutter_sent;
    logic                   shutter_sent_delayed;
    logic                   drain_running;
    logic                   readout_running;
    logic                   sweep_running;
    logic                   engine_done;
    logic [7:0]             frame_status;
    logic [31:0]            dead_time;
    logic                   frame_lost;

    // strips
    // The outer edge pixels of strips 0 and 3 have no receiver.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [3:0][7:0]        west_pixel_out;
    logic [3:0][7:0]        east_pixel_out;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [3:0]             west_strobe_out;
    logic [3:0]             east_strobe_out;
    logic [3:0]             evt_valid;
    logic [3:0][7:0]        evt_pixel;
    logic [3:0][9:0]        evt_energy;
    logic [3:0]             west_mismatch;
    logic [3:0]             east_mismatch;
    logic [3:0]             queue_overflow;
    logic [11:0]            strip_errors;

    // trim tables
    logic                   trim_go;
    logic [9:0]             trim_address;
    logic                   trim_write;
    logic [31:0]            trim_write_data;
    logic [42:0]            west_trim_request;
    logic [1:0]             trim_done;
    logic [1:0][31:0]       trim_read_data;
    logic [1:0]             trim_port0_enable;
    logic [1:0]             trim_port0_write;
    logic [1:0][3:0]        trim_port0_byte_mask;
    logic [1:0][8:0]        trim_port0_address;
    logic [1:0][31:0]       trim_port0_write_data;
    logic [1:0][31:0]       trim_port0_read_data;
    logic [1:0][31:0]       trim_port1_read_data;
    logic [3:0][31:0]       trim_word;

    // histograms
    logic [3:0]             hist_port0_enable;
    logic [3:0]             hist_port0_write;
    logic [3:0][3:0]        hist_port0_byte_mask;
    logic [3:0][8:0]        hist_port0_address;
    logic [3:0][31:0]       hist_port0_write_data;
    // Histograms are read on port 1 only.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [3:0][31:0]       hist_port0_read_data;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [3:0]             hist_port1_enable;
    logic [3:0][8:0]        hist_port1_address;
    logic [3:0][31:0]       hist_port1_read_data;

    // readout
    logic [1:0]             west_read;
    logic                   west_sweep;
    logic [8:0]             west_address;
    logic [1:0]             east_read;
    logic                   east_sweep;
    logic [8:0]             east_address;
    logic [3:0]             beat_valid;
    logic [3:0][63:0]       beat_data;

    // ========================================================================
    // Resets
    // ========================================================================
    csc_top_resets u_resets (
        .clk_det                 (clk_det),
        .rst_det_n               (rst_det_n),
        .clk_ahb                 (clk_ahb),
        .rst_ahb_n               (rst_ahb_n),
        .test_mode               (test_mode),
        .detector_sync_reset_n   (detector_sync_reset_n),
        .detector_reset_n        (detector_reset_n),
        .detector_bridge_reset_n (detector_bridge_reset_n),
        .ahb_reset_n             (ahb_reset_n),
        .ahb_bridge_reset_n      (ahb_bridge_reset_n),
        .detector_in_reset_ahb   (detector_in_reset_ahb)
    );

    // ========================================================================
    // AHB-Lite slave and registers
    // ========================================================================
    csc_top_ahb u_ahb (
        .clk_ahb            (clk_ahb),
        .ahb_reset_n        (ahb_reset_n),
        .bridge_reset_n     (ahb_bridge_reset_n),
        .detector_in_reset  (detector_in_reset_ahb),
        .scan_en            (scan_en),
        .hsel               (hsel),
        .haddr              (haddr),
        .htrans             (htrans),
        .hwrite             (hwrite),
        .hsize              (hsize),
        .hwdata             (hwdata),
        .hready             (hready),
        .hrdata             (hrdata),
        .hreadyout          (hreadyout),
        .hresp              (hresp),
        .bridge_request     (bridge_request),
        .bridge_address     (bridge_address),
        .bridge_write       (bridge_write),
        .bridge_write_data  (bridge_write_data),
        .bridge_acknowledge (bridge_acknowledge),
        .bridge_read_data   (bridge_read_data),
        .bridge_error       (bridge_error)
    );

    csc_top_registers u_registers (
        .clk_det              (clk_det),
        .detector_reset_n     (detector_reset_n),
        .bridge_reset_n       (detector_bridge_reset_n),
        .scan_en              (scan_en),
        .bridge_request       (bridge_request),
        .bridge_address       (bridge_address),
        .bridge_write         (bridge_write),
        .bridge_write_data    (bridge_write_data),
        .bridge_acknowledge   (bridge_acknowledge),
        .bridge_read_data     (bridge_read_data),
        .bridge_error         (bridge_error),
        .shutter_sent         (shutter_sent),
        .shutter_sent_delayed (shutter_sent_delayed),
        .drain_running        (drain_running),
        .frame_status         (frame_status),
        .dead_time            (dead_time),
        .west_mismatch        (strip_errors[3:0]),
        .east_mismatch        (strip_errors[7:4]),
        .queue_overflow       (strip_errors[11:8]),
        .frame_lost           (frame_lost),
        .noise_floor          (noise_floor),
        .thresholds           (thresholds),
        .trim_go              (trim_go),
        .trim_address         (trim_address),
        .trim_write           (trim_write),
        .trim_write_data      (trim_write_data),
        .trim_done            (|trim_done),
        .trim_read_data       (trim_done[0] ? trim_read_data[0] : trim_read_data[1])
    );

    // ========================================================================
    // Configuration stations
    // ========================================================================
    csc_top_station #(
        .WIDTH (53)
    ) u_east_config (
        .clk_det   (clk_det),
        .rst_det_n (detector_reset_n),
        .bus_in    ({count_enable, noise_floor, thresholds}),
        .bus_out   ({east_count_enable, east_noise_floor, east_thresholds})
    );

    csc_top_station #(
        .WIDTH (53)
    ) u_west_config (
        .clk_det   (clk_det),
        .rst_det_n (detector_reset_n),
        .bus_in    ({east_count_enable, east_noise_floor, east_thresholds}),
        .bus_out   ({west_count_enable, west_noise_floor, west_thresholds})
    );

    // Strip status pulses come east through one station.
    csc_top_station #(
        .WIDTH (12)
    ) u_status_station (
        .clk_det   (clk_det),
        .rst_det_n (detector_reset_n),
        .bus_in    ({queue_overflow, east_mismatch, west_mismatch}),
        .bus_out   (strip_errors)
    );

    // ========================================================================
    // Frame control and readout
    // ========================================================================
    csc_top_frame u_frame (
        .clk_det              (clk_det),
        .rst_det_n            (detector_reset_n),
        .shutter              (shutter),
        .strip_strobe         (east_strobe_out[3]),
        .strip_shutter        (strip_shutter),
        .engine_done          (engine_done),
        .readout_running      (readout_running),
        .sweep_running        (sweep_running),
        .shutter_sent         (shutter_sent),
        .shutter_sent_delayed (shutter_sent_delayed),
        .drain_running        (drain_running),
        .count_enable         (count_enable),
        .frame_status         (frame_status),
        .dead_time            (dead_time),
        .frame_lost           (frame_lost)
    );

    csc_top_readout u_readout (
        .clk_det         (clk_det),
        .rst_det_n       (detector_reset_n),
        .scan_en         (scan_en),
        .readout_running (readout_running),
        .sweep_running   (sweep_running),
        .engine_done     (engine_done),
        .west_read       (west_read),
        .west_sweep      (west_sweep),
        .west_address    (west_address),
        .east_read       (east_read),
        .east_sweep      (east_sweep),
        .east_address    (east_address),
        .beat_valid      (beat_valid),
        .beat_data       (beat_data),
        .rdo_data        (rdo_data),
        .rdo_valid       (rdo_valid),
        .rdo_last        (rdo_last),
        .rdo_ready       (rdo_ready)
    );

    // ========================================================================
    // Partition reset stations
    // ========================================================================

    // The partition's input clock gate samples rst_det_n on a clock that
    // leads the top's registers by the partition's insertion delay, so the
    // last release stage is placed beside each partition's reset pin. The
    // four stations are separate instances, because synthesis merges equal
    // registers within one module.
    csc_top_reset_station u_reset_station0 (
        .clk_det     (clk_det),
        .reset_in_n  (detector_sync_reset_n),
        .test_mode   (test_mode),
        .reset_out_n (strip_reset_n[0])
    );

    csc_top_reset_station u_reset_station1 (
        .clk_det     (clk_det),
        .reset_in_n  (detector_sync_reset_n),
        .test_mode   (test_mode),
        .reset_out_n (strip_reset_n[1])
    );

    csc_top_reset_station u_reset_station2 (
        .clk_det     (clk_det),
        .reset_in_n  (detector_sync_reset_n),
        .test_mode   (test_mode),
        .reset_out_n (strip_reset_n[2])
    );

    csc_top_reset_station u_reset_station3 (
        .clk_det     (clk_det),
        .reset_in_n  (detector_sync_reset_n),
        .test_mode   (test_mode),
        .reset_out_n (strip_reset_n[3])
    );

    // ========================================================================
    // Strip partitions
    // ========================================================================

    // The outer pixel inputs read as zero and the outer strobes loop back,
    // so the matrix ends never report a mismatch.
    csc_strip u_strip0 (
        .clk_det         (clk_det),
        .rst_det_n       (strip_reset_n[0]),
        .row_pixels      (row_pixels[127:0]),
        .row_strobe      (row_strobe[0]),
        .shutter         (strip_shutter[0]),
        .noise_floor     (west_noise_floor),
        .west_pixel_in   (8'd0),
        .west_strobe_in  (west_strobe_out[0]),
        .west_pixel_out  (west_pixel_out[0]),
        .west_strobe_out (west_strobe_out[0]),
        .east_pixel_in   (west_pixel_out[1]),
        .east_strobe_in  (west_strobe_out[1]),
        .east_pixel_out  (east_pixel_out[0]),
        .east_strobe_out (east_strobe_out[0]),
        .evt_valid       (evt_valid[0]),
        .evt_pixel       (evt_pixel[0]),
        .evt_energy      (evt_energy[0]),
        .west_mismatch   (west_mismatch[0]),
        .east_mismatch   (east_mismatch[0]),
        .queue_overflow  (queue_overflow[0]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[1:0]),
        .scan_out        (scan_out[1:0])
    );

    csc_strip u_strip1 (
        .clk_det         (clk_det),
        .rst_det_n       (strip_reset_n[1]),
        .row_pixels      (row_pixels[255:128]),
        .row_strobe      (row_strobe[1]),
        .shutter         (strip_shutter[1]),
        .noise_floor     (west_noise_floor),
        .west_pixel_in   (east_pixel_out[0]),
        .west_strobe_in  (east_strobe_out[0]),
        .west_pixel_out  (west_pixel_out[1]),
        .west_strobe_out (west_strobe_out[1]),
        .east_pixel_in   (west_pixel_out[2]),
        .east_strobe_in  (west_strobe_out[2]),
        .east_pixel_out  (east_pixel_out[1]),
        .east_strobe_out (east_strobe_out[1]),
        .evt_valid       (evt_valid[1]),
        .evt_pixel       (evt_pixel[1]),
        .evt_energy      (evt_energy[1]),
        .west_mismatch   (west_mismatch[1]),
        .east_mismatch   (east_mismatch[1]),
        .queue_overflow  (queue_overflow[1]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[3:2]),
        .scan_out        (scan_out[3:2])
    );

    csc_strip u_strip2 (
        .clk_det         (clk_det),
        .rst_det_n       (strip_reset_n[2]),
        .row_pixels      (row_pixels[383:256]),
        .row_strobe      (row_strobe[2]),
        .shutter         (strip_shutter[2]),
        .noise_floor     (east_noise_floor),
        .west_pixel_in   (east_pixel_out[1]),
        .west_strobe_in  (east_strobe_out[1]),
        .west_pixel_out  (west_pixel_out[2]),
        .west_strobe_out (west_strobe_out[2]),
        .east_pixel_in   (west_pixel_out[3]),
        .east_strobe_in  (west_strobe_out[3]),
        .east_pixel_out  (east_pixel_out[2]),
        .east_strobe_out (east_strobe_out[2]),
        .evt_valid       (evt_valid[2]),
        .evt_pixel       (evt_pixel[2]),
        .evt_energy      (evt_energy[2]),
        .west_mismatch   (west_mismatch[2]),
        .east_mismatch   (east_mismatch[2]),
        .queue_overflow  (queue_overflow[2]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[5:4]),
        .scan_out        (scan_out[5:4])
    );

    csc_strip u_strip3 (
        .clk_det         (clk_det),
        .rst_det_n       (strip_reset_n[3]),
        .row_pixels      (row_pixels[511:384]),
        .row_strobe      (row_strobe[3]),
        .shutter         (strip_shutter[3]),
        .noise_floor     (east_noise_floor),
        .west_pixel_in   (east_pixel_out[2]),
        .west_strobe_in  (east_strobe_out[2]),
        .west_pixel_out  (west_pixel_out[3]),
        .west_strobe_out (west_strobe_out[3]),
        .east_pixel_in   (8'd0),
        .east_strobe_in  (east_strobe_out[3]),
        .east_pixel_out  (east_pixel_out[3]),
        .east_strobe_out (east_strobe_out[3]),
        .evt_valid       (evt_valid[3]),
        .evt_pixel       (evt_pixel[3]),
        .evt_energy      (evt_energy[3]),
        .west_mismatch   (west_mismatch[3]),
        .east_mismatch   (east_mismatch[3]),
        .queue_overflow  (queue_overflow[3]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[7:6]),
        .scan_out        (scan_out[7:6])
    );

    // The clk_ahb chain is stitched by the flow.
    assign scan_out[8] = 1'b0;

    // ========================================================================
    // Trim tables
    // ========================================================================

    // The east pair is served from the register block, the west pair
    // through one station.
    csc_top_station #(
        .WIDTH (43)
    ) u_west_trim_station (
        .clk_det   (clk_det),
        .rst_det_n (detector_reset_n),
        .bus_in    ({trim_go & ~trim_address[9], trim_write, trim_address[8:0], trim_write_data}),
        .bus_out   (west_trim_request)
    );

    csc_top_trim u_trim_port0 (
        .clk_det            (clk_det),
        .rst_det_n          (detector_reset_n),
        .scan_en            (scan_en),
        .request_go         (west_trim_request[42]),
        .request_write      (west_trim_request[41]),
        .request_address    (west_trim_request[40:32]),
        .request_write_data (west_trim_request[31:0]),
        .done               (trim_done[0]),
        .read_data          (trim_read_data[0]),
        .event_valid        (evt_valid[0]),
        .event_pixel        (evt_pixel[0]),
        .port0_enable       (trim_port0_enable[0]),
        .port0_write        (trim_port0_write[0]),
        .port0_byte_mask    (trim_port0_byte_mask[0]),
        .port0_address      (trim_port0_address[0]),
        .port0_write_data   (trim_port0_write_data[0]),
        .port0_read_data    (trim_port0_read_data[0])
    );

    csc_top_trim u_trim_port1 (
        .clk_det            (clk_det),
        .rst_det_n          (detector_reset_n),
        .scan_en            (scan_en),
        .request_go         (trim_go & trim_address[9]),
        .request_write      (trim_write),
        .request_address    (trim_address[8:0]),
        .request_write_data (trim_write_data),
        .done               (trim_done[1]),
        .read_data          (trim_read_data[1]),
        .event_valid        (evt_valid[2]),
        .event_pixel        (evt_pixel[2]),
        .port0_enable       (trim_port0_enable[1]),
        .port0_write        (trim_port0_write[1]),
        .port0_byte_mask    (trim_port0_byte_mask[1]),
        .port0_address      (trim_port0_address[1]),
        .port0_write_data   (trim_port0_write_data[1]),
        .port0_read_data    (trim_port0_read_data[1])
    );

    csc_sram_512x32 u_trim0 (
        .clk              (clk_det),
        .port0_enable     (trim_port0_enable[0]),
        .port0_write      (trim_port0_write[0]),
        .port0_byte_mask  (trim_port0_byte_mask[0]),
        .port0_address    (trim_port0_address[0]),
        .port0_write_data (trim_port0_write_data[0]),
        .port0_read_data  (trim_port0_read_data[0]),
        .port1_enable     (evt_valid[1]),
        .port1_address    ({1'b1, evt_pixel[1]}),
        .port1_read_data  (trim_port1_read_data[0])
    );

    csc_sram_512x32 u_trim1 (
        .clk              (clk_det),
        .port0_enable     (trim_port0_enable[1]),
        .port0_write      (trim_port0_write[1]),
        .port0_byte_mask  (trim_port0_byte_mask[1]),
        .port0_address    (trim_port0_address[1]),
        .port0_write_data (trim_port0_write_data[1]),
        .port0_read_data  (trim_port0_read_data[1]),
        .port1_enable     (evt_valid[3]),
        .port1_address    ({1'b1, evt_pixel[3]}),
        .port1_read_data  (trim_port1_read_data[1])
    );

    assign trim_word[0] = trim_port0_read_data[0];
    assign trim_word[1] = trim_port1_read_data[0];
    assign trim_word[2] = trim_port0_read_data[1];
    assign trim_word[3] = trim_port1_read_data[1];

    // ========================================================================
    // Rebin pipelines and histograms
    // ========================================================================
    csc_top_rebin u_rebin0 (
        .clk_det          (clk_det),
        .rst_det_n        (detector_reset_n),
        .scan_en          (scan_en),
        .count_enable     (west_count_enable),
        .event_valid      (evt_valid[0]),
        .event_pixel      (evt_pixel[0]),
        .event_energy     (evt_energy[0]),
        .trim_word        (trim_word[0]),
        .thresholds       (west_thresholds),
        .command_read     (west_read[0]),
        .command_sweep    (west_sweep),
        .command_address  (west_address),
        .beat_valid       (beat_valid[0]),
        .beat_data        (beat_data[0]),
        .port0_enable     (hist_port0_enable[0]),
        .port0_write      (hist_port0_write[0]),
        .port0_byte_mask  (hist_port0_byte_mask[0]),
        .port0_address    (hist_port0_address[0]),
        .port0_write_data (hist_port0_write_data[0]),
        .port1_enable     (hist_port1_enable[0]),
        .port1_address    (hist_port1_address[0]),
        .port1_read_data  (hist_port1_read_data[0])
    );

    csc_top_rebin u_rebin1 (
        .clk_det          (clk_det),
        .rst_det_n        (detector_reset_n),
        .scan_en          (scan_en),
        .count_enable     (west_count_enable),
        .event_valid      (evt_valid[1]),
        .event_pixel      (evt_pixel[1]),
        .event_energy     (evt_energy[1]),
        .trim_word        (trim_word[1]),
        .thresholds       (west_thresholds),
        .command_read     (west_read[1]),
        .command_sweep    (west_sweep),
        .command_address  (west_address),
        .beat_valid       (beat_valid[1]),
        .beat_data        (beat_data[1]),
        .port0_enable     (hist_port0_enable[1]),
        .port0_write      (hist_port0_write[1]),
        .port0_byte_mask  (hist_port0_byte_mask[1]),
        .port0_address    (hist_port0_address[1]),
        .port0_write_data (hist_port0_write_data[1]),
        .port1_enable     (hist_port1_enable[1]),
        .port1_address    (hist_port1_address[1]),
        .port1_read_data  (hist_port1_read_data[1])
    );

    csc_top_rebin u_rebin2 (
        .clk_det          (clk_det),
        .rst_det_n        (detector_reset_n),
        .scan_en          (scan_en),
        .count_enable     (east_count_enable),
        .event_valid      (evt_valid[2]),
        .event_pixel      (evt_pixel[2]),
        .event_energy     (evt_energy[2]),
        .trim_word        (trim_word[2]),
        .thresholds       (east_thresholds),
        .command_read     (east_read[0]),
        .command_sweep    (east_sweep),
        .command_address  (east_address),
        .beat_valid       (beat_valid[2]),
        .beat_data        (beat_data[2]),
        .port0_enable     (hist_port0_enable[2]),
        .port0_write      (hist_port0_write[2]),
        .port0_byte_mask  (hist_port0_byte_mask[2]),
        .port0_address    (hist_port0_address[2]),
        .port0_write_data (hist_port0_write_data[2]),
        .port1_enable     (hist_port1_enable[2]),
        .port1_address    (hist_port1_address[2]),
        .port1_read_data  (hist_port1_read_data[2])
    );

    csc_top_rebin u_rebin3 (
        .clk_det          (clk_det),
        .rst_det_n        (detector_reset_n),
        .scan_en          (scan_en),
        .count_enable     (east_count_enable),
        .event_valid      (evt_valid[3]),
        .event_pixel      (evt_pixel[3]),
        .event_energy     (evt_energy[3]),
        .trim_word        (trim_word[3]),
        .thresholds       (east_thresholds),
        .command_read     (east_read[1]),
        .command_sweep    (east_sweep),
        .command_address  (east_address),
        .beat_valid       (beat_valid[3]),
        .beat_data        (beat_data[3]),
        .port0_enable     (hist_port0_enable[3]),
        .port0_write      (hist_port0_write[3]),
        .port0_byte_mask  (hist_port0_byte_mask[3]),
        .port0_address    (hist_port0_address[3]),
        .port0_write_data (hist_port0_write_data[3]),
        .port1_enable     (hist_port1_enable[3]),
        .port1_address    (hist_port1_address[3]),
        .port1_read_data  (hist_port1_read_data[3])
    );

    csc_sram_512x32 u_hist0 (
        .clk              (clk_det),
        .port0_enable     (hist_port0_enable[0]),
        .port0_write      (hist_port0_write[0]),
        .port0_byte_mask  (hist_port0_byte_mask[0]),
        .port0_address    (hist_port0_address[0]),
        .port0_write_data (hist_port0_write_data[0]),
        .port0_read_data  (hist_port0_read_data[0]),
        .port1_enable     (hist_port1_enable[0]),
        .port1_address    (hist_port1_address[0]),
        .port1_read_data  (hist_port1_read_data[0])
    );

    csc_sram_512x32 u_hist1 (
        .clk              (clk_det),
        .port0_enable     (hist_port0_enable[1]),
        .port0_write      (hist_port0_write[1]),
        .port0_byte_mask  (hist_port0_byte_mask[1]),
        .port0_address    (hist_port0_address[1]),
        .port0_write_data (hist_port0_write_data[1]),
        .port0_read_data  (hist_port0_read_data[1]),
        .port1_enable     (hist_port1_enable[1]),
        .port1_address    (hist_port1_address[1]),
        .port1_read_data  (hist_port1_read_data[1])
    );

    csc_sram_512x32 u_hist2 (
        .clk              (clk_det),
        .port0_enable     (hist_port0_enable[2]),
        .port0_write      (hist_port0_write[2]),
        .port0_byte_mask  (hist_port0_byte_mask[2]),
        .port0_address    (hist_port0_address[2]),
        .port0_write_data (hist_port0_write_data[2]),
        .port0_read_data  (hist_port0_read_data[2]),
        .port1_enable     (hist_port1_enable[2]),
        .port1_address    (hist_port1_address[2]),
        .port1_read_data  (hist_port1_read_data[2])
    );

    csc_sram_512x32 u_hist3 (
        .clk              (clk_det),
        .port0_enable     (hist_port0_enable[3]),
        .port0_write      (hist_port0_write[3]),
        .port0_byte_mask  (hist_port0_byte_mask[3]),
        .port0_address    (hist_port0_address[3]),
        .port0_write_data (hist_port0_write_data[3]),
        .port0_read_data  (hist_port0_read_data[3]),
        .port1_enable     (hist_port1_enable[3]),
        .port1_address    (hist_port1_address[3]),
        .port1_read_data  (hist_port1_read_data[3])
    );

endmodule
