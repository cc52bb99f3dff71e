// ============================================================================
// csc_top_ahb.sv
// AHB-Lite slave and AHB side of the bridge
// ============================================================================

module csc_top_ahb (
    input  logic        clk_ahb,
    input  logic        ahb_reset_n,
    input  logic        bridge_reset_n,
    input  logic        detector_in_reset,
    input  logic        scan_en,

    // AHB-Lite slave
    input  logic        hsel,
    input  logic [12:0] haddr,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [1:0]  htrans,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        hwrite,
    input  logic [2:0]  hsize,
    input  logic [31:0] hwdata,
    input  logic        hready,
    output logic [31:0] hrdata,
    output logic        hreadyout,
    output logic        hresp,

    // bridge to the detector domain
    output logic        bridge_request,
    output logic [10:0] bridge_address,
    output logic        bridge_write,
    output logic [31:0] bridge_write_data,
    input  logic        bridge_acknowledge,
    input  logic [31:0] bridge_read_data,
    input  logic        bridge_error
);

    localparam logic [31:0] BLOCK_ID = 32'h4353_4331;

    logic        acknowledge_sync;
    logic        accept;
    logic [10:0] word;
    logic        size_error;
    logic        align_error;
    logic        is_id;
    logic        is_status;
    logic        is_config;
    logic        is_errors;
    logic        is_dead_time;
    logic        is_frame;
    logic        is_trim;
    logic        mapped;
    logic        read_only;
    logic        detector_access;
    logic        transfer_error;
    logic        waiting;
    logic        raise_request;
    logic        request_next;
    logic        request_free;
    logic        payload_load;
    logic        response;
    logic        address_enable;
    logic        address_clk;
    logic        data_clk;
    logic [10:0] captured_word;
    logic        captured_write;

    // ------------------------------------------------------------------------
    // Address phase decode
    // ------------------------------------------------------------------------
    assign accept          = hsel & hready & htrans[1] & hreadyout;
    assign word            = haddr[12:2];
    assign size_error      = (hsize != 3'd2);
    assign align_error     = (haddr[1:0] != 2'd0);
    assign is_id           = (word == 11'h000);
    assign is_status       = (word == 11'h001);
    assign is_config       = (word >= 11'h004) & (word <= 11'h008);
    assign is_errors       = (word == 11'h00C);
    assign is_dead_time    = (word == 11'h00D);
    assign is_frame        = (word == 11'h00E);
    assign is_trim         = haddr[12];
    assign mapped          = is_id | is_status | is_config | is_errors | is_dead_time | is_frame | is_trim;
    assign read_only       = is_id | is_status | is_dead_time | is_frame;
    assign detector_access = is_config | is_errors | is_dead_time | is_frame | is_trim;
    assign transfer_error  = size_error | align_error | ~mapped | (hwrite & read_only) | (detector_access & detector_in_reset);

    // ------------------------------------------------------------------------
    // Response
    // ------------------------------------------------------------------------
    assign response = waiting & bridge_request & acknowledge_sync;

    always_ff @(posedge clk_ahb or negedge ahb_reset_n) begin
        if (!ahb_reset_n) begin
            hreadyout <= 1'b1;
            hresp     <= 1'b0;
            waiting   <= 1'b0;
            hrdata    <= '0;
        end else if (hresp & ~hreadyout) begin
            hreadyout <= 1'b1;
        end else if (waiting) begin
            if (detector_in_reset) begin
                waiting <= 1'b0;
                hresp   <= 1'b1;
            end else if (response) begin
                waiting   <= 1'b0;
                hreadyout <= ~bridge_error;
                hresp     <= bridge_error;
                hrdata    <= bridge_read_data;
            end
        end else begin
            hresp <= 1'b0;
            if (accept) begin
                if (transfer_error) begin
                    hreadyout <= 1'b0;
                    hresp     <= 1'b1;
                end else if (detector_access) begin
                    hreadyout <= 1'b0;
                    waiting   <= 1'b1;
                end else if (is_id) begin
                    hrdata <= BLOCK_ID;
                end else begin
                    hrdata <= {31'd0, detector_in_reset};
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Request and acknowledge
    // ------------------------------------------------------------------------

    // The request rises only once the previous acknowledge has fallen, so the
    // four phases never overlap.
    assign raise_request = waiting & ~bridge_request & ~acknowledge_sync & ~detector_in_reset;

    always_comb begin
        if (raise_request) begin
            request_next = 1'b1;
        end else if (bridge_request & acknowledge_sync) begin
            request_next = 1'b0;
        end else begin
            request_next = bridge_request;
        end
    end

    always_ff @(posedge clk_ahb or negedge bridge_reset_n) begin
        if (!bridge_reset_n) begin
            bridge_request <= 1'b0;
        end else begin
            bridge_request <= request_next;
        end
    end

    // request_free is ~bridge_request, except that a reset clears it. The
    // payload can then never load while a request is up, even on the edge
    // where an AHB reset clears the request between clk_ahb edges.
    always_ff @(posedge clk_ahb or negedge bridge_reset_n) begin
        if (!bridge_reset_n) begin
            request_free <= 1'b0;
        end else begin
            request_free <= ~request_next;
        end
    end

    csc_sync u_acknowledge_sync (
        .clk      (clk_ahb),
        .reset_n  (bridge_reset_n),
        .async_in (bridge_acknowledge),
        .sync_out (acknowledge_sync)
    );

    // ------------------------------------------------------------------------
    // Request payload
    // ------------------------------------------------------------------------

    // The address phase is captured on its accept. The payload that the
    // detector domain reads changes only on the edge that raises the request,
    // so an access taken while the slave is in reset, or a reset that clears
    // the request, never moves it under a request that the detector domain
    // may still take. None of these registers has a reset.
    assign address_enable = accept & detector_access & ~transfer_error;
    assign payload_load   = raise_request & request_free;

    csc_clock_gate u_address_gate (
        .clk         (clk_ahb),
        .enable      (address_enable),
        .test_enable (scan_en),
        .gated_clk   (address_clk)
    );

    csc_clock_gate u_data_gate (
        .clk         (clk_ahb),
        .enable      (payload_load),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
    );

    always_ff @(posedge address_clk) begin
        captured_word  <= word;
        captured_write <= hwrite;
    end

    always_ff @(posedge data_clk) begin
        bridge_address    <= captured_word;
        bridge_write      <= captured_write;
        bridge_write_data <= hwdata;
    end

endmodule
