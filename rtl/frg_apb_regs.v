// APB port: the bridge in pclk and the register file in clk
module frg_apb_regs (
    input  wire        pclk,
    input  wire        presetn,
    input  wire        apb_psel,
    input  wire        apb_penable,
    input  wire        apb_pwrite,
    input  wire [11:0] apb_paddr,
    input  wire [31:0] apb_pwdata,
    output wire [31:0] apb_prdata,
    output wire        apb_pready,
    output wire        apb_pslverr,
    input  wire        clk,
    input  wire        reset_n,
    input  wire        up,
    input  wire [3:0]  link_empty,
    input  wire [23:0] link_credit,
    input  wire [7:0]  stat_drop,
    output wire [3:0]  link_enable
);

    wire        apb_reset_n;
    wire        request;
    wire [11:0] request_address;
    wire        request_write;
    wire [31:0] request_data;
    wire        acknowledge;
    wire [31:0] read_data;

    frg_reset_sync u_apb_reset_sync (
        .clk         (pclk),
        .reset_in_n  (presetn),
        .reset_out_n (apb_reset_n)
    );

    frg_top_apb_bridge u_bridge (
        .pclk            (pclk),
        .reset_n         (apb_reset_n),
        .apb_psel        (apb_psel),
        .apb_penable     (apb_penable),
        .apb_pwrite      (apb_pwrite),
        .apb_paddr       (apb_paddr),
        .apb_pwdata      (apb_pwdata),
        .apb_prdata      (apb_prdata),
        .apb_pready      (apb_pready),
        .apb_pslverr     (apb_pslverr),
        .core_up         (up),
        .request         (request),
        .request_address (request_address),
        .request_write   (request_write),
        .request_data    (request_data),
        .acknowledge     (acknowledge),
        .read_data       (read_data)
    );

    frg_top_register_file u_register_file (
        .clk             (clk),
        .reset_n         (reset_n),
        .apb_reset_n     (apb_reset_n),
        .request         (request),
        .request_address (request_address),
        .request_write   (request_write),
        .request_data    (request_data),
        .acknowledge     (acknowledge),
        .read_data       (read_data),
        .up              (up),
        .link_empty      (link_empty),
        .link_credit     (link_credit),
        .stat_drop       (stat_drop),
        .link_enable     (link_enable)
    );

endmodule
