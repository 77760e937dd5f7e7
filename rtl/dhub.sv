// Chip top of the display hub: pad ring around the core.
module dhub (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        test_mode,
  output wire        irq,
  input  wire        link_clk,
  input  wire        link_ctl,
  input  wire [15:0] link_data,
  output wire        pa_clk,
  output wire        pa_de,
  output wire [15:0] pa_data,
  output wire        pb_clk,
  output wire        pb_de,
  output wire [15:0] pb_data,
  output wire        pc_clk,
  output wire        pc_de,
  output wire [15:0] pc_data,
  input  wire        spi_sclk,
  input  wire        spi_cs_n,
  input  wire        spi_mosi,
  output wire        spi_miso
);

  // CORE SIDE NETS
  wire        core_clk;
  wire        core_rst_n;
  wire        core_test_mode;
  wire        core_irq;
  wire        core_link_clk;
  wire        core_link_ctl;
  wire [15:0] core_link_data;
  wire        core_pa_clk;
  wire        core_pa_de;
  wire [15:0] core_pa_data;
  wire        core_pb_clk;
  wire        core_pb_de;
  wire [15:0] core_pb_data;
  wire        core_pc_clk;
  wire        core_pc_de;
  wire [15:0] core_pc_data;
  wire        core_spi_sclk;
  wire        core_spi_cs_n;
  wire        core_spi_mosi;
  wire        core_spi_miso;
  wire        core_spi_miso_enable;

  // WEST EDGE: CONTROL AND LINK (SCAN INPUTS AND SCAN ENABLE IN TEST MODE)
  sg13g2_IOPadIn u_pad_w_rst_n (
    .pad    (rst_n),
    .p2c    (core_rst_n)
  );

  sg13g2_IOPadIn u_pad_w_test_mode (
    .pad    (test_mode),
    .p2c    (core_test_mode)
  );

  sg13g2_IOPadOut4mA u_pad_w_irq (
    .pad    (irq),
    .c2p    (core_irq)
  );

  (* keep *)
  sg13g2_IOPadVdd u_pad_w_vdd ();

  sg13g2_IOPadIn u_pad_w_clk (
    .pad    (clk),
    .p2c    (core_clk)
  );

  (* keep *)
  sg13g2_IOPadVss u_pad_w_vss ();

  sg13g2_IOPadIn u_pad_w_link_data_15 (
    .pad    (link_data[15]),
    .p2c    (core_link_data[15])
  );

  sg13g2_IOPadIn u_pad_w_link_data_14 (
    .pad    (link_data[14]),
    .p2c    (core_link_data[14])
  );

  sg13g2_IOPadIn u_pad_w_link_data_13 (
    .pad    (link_data[13]),
    .p2c    (core_link_data[13])
  );

  sg13g2_IOPadIn u_pad_w_link_data_12 (
    .pad    (link_data[12]),
    .p2c    (core_link_data[12])
  );

  sg13g2_IOPadIn u_pad_w_link_data_11 (
    .pad    (link_data[11]),
    .p2c    (core_link_data[11])
  );

  sg13g2_IOPadIn u_pad_w_link_data_10 (
    .pad    (link_data[10]),
    .p2c    (core_link_data[10])
  );

  sg13g2_IOPadIn u_pad_w_link_data_9 (
    .pad    (link_data[9]),
    .p2c    (core_link_data[9])
  );

  sg13g2_IOPadIn u_pad_w_link_data_8 (
    .pad    (link_data[8]),
    .p2c    (core_link_data[8])
  );

  sg13g2_IOPadIn u_pad_w_link_clk (
    .pad    (link_clk),
    .p2c    (core_link_clk)
  );

  sg13g2_IOPadIn u_pad_w_link_ctl (
    .pad    (link_ctl),
    .p2c    (core_link_ctl)
  );

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_w_iovdd ();

  sg13g2_IOPadIn u_pad_w_link_data_7 (
    .pad    (link_data[7]),
    .p2c    (core_link_data[7])
  );

  sg13g2_IOPadIn u_pad_w_link_data_6 (
    .pad    (link_data[6]),
    .p2c    (core_link_data[6])
  );

  sg13g2_IOPadIn u_pad_w_link_data_5 (
    .pad    (link_data[5]),
    .p2c    (core_link_data[5])
  );

  sg13g2_IOPadIn u_pad_w_link_data_4 (
    .pad    (link_data[4]),
    .p2c    (core_link_data[4])
  );

  sg13g2_IOPadIn u_pad_w_link_data_3 (
    .pad    (link_data[3]),
    .p2c    (core_link_data[3])
  );

  sg13g2_IOPadIn u_pad_w_link_data_2 (
    .pad    (link_data[2]),
    .p2c    (core_link_data[2])
  );

  sg13g2_IOPadIn u_pad_w_link_data_1 (
    .pad    (link_data[1]),
    .p2c    (core_link_data[1])
  );

  sg13g2_IOPadIn u_pad_w_link_data_0 (
    .pad    (link_data[0]),
    .p2c    (core_link_data[0])
  );

  // NORTH EDGE: PANEL A
  (* keep *)
  sg13g2_IOPadIOVdd u_pad_n_iovdd_0 ();

  sg13g2_IOPadOut16mA u_pad_n_pa_data_15 (
    .pad    (pa_data[15]),
    .c2p    (core_pa_data[15])
  );

  sg13g2_IOPadOut16mA u_pad_n_pa_data_14 (
    .pad    (pa_data[14]),
    .c2p    (core_pa_data[14])
  );

  sg13g2_IOPadOut16mA u_pad_n_pa_data_13 (
    .pad    (pa_data[13]),
    .c2p    (core_pa_data[13])
  );

  sg13g2_IOPadOut16mA u_pad_n_pa_data_12 (
    .pad    (pa_data[12]),
    .c2p    (core_pa_data[12])
  );

  (* keep *)
  sg13g2_IOPadVdd u_pad_n_vdd_0 ();

  sg13g2_IOPadOut16mA u_pad_n_pa_data_11 (
    .pad    (pa_data[11]),
    .c2p    (core_pa_data[11])
  );

  sg13g2_IOPadOut16mA u_pad_n_pa_data_10 (
    .pad    (pa_data[10]),
    .c2p    (core_pa_data[10])
  );

  sg13g2_IOPadOut16mA u_pad_n_pa_data_9 (
    .pad    (pa_data[9]),
    .c2p    (core_pa_data[9])
  );

  sg13g2_IOPadOut16mA u_pad_n_pa_data_8 (
    .pad    (pa_data[8]),
    .c2p    (core_pa_data[8])
  );

  (* keep *)
  sg13g2_IOPadVss u_pad_n_vss ();

  sg13g2_IOPadOut16mA u_pad_n_pa_de (
    .pad    (pa_de),
    .c2p    (core_pa_de)
  );

  sg13g2_IOPadOut16mA u_pad_n_pa_clk (
    .pad    (pa_clk),
    .c2p    (core_pa_clk)
  );

  (* keep *)
  sg13g2_IOPadIOVss u_pad_n_iovss ();

  sg13g2_IOPadOut16mA u_pad_n_pa_data_7 (
    .pad    (pa_data[7]),
    .c2p    (core_pa_data[7])
  );

  sg13g2_IOPadOut16mA u_pad_n_pa_data_6 (
    .pad    (pa_data[6]),
    .c2p    (core_pa_data[6])
  );

  sg13g2_IOPadOut16mA u_pad_n_pa_data_5 (
    .pad    (pa_data[5]),
    .c2p    (core_pa_data[5])
  );

  sg13g2_IOPadOut16mA u_pad_n_pa_data_4 (
    .pad    (pa_data[4]),
    .c2p    (core_pa_data[4])
  );

  (* keep *)
  sg13g2_IOPadVdd u_pad_n_vdd_1 ();

  sg13g2_IOPadOut16mA u_pad_n_pa_data_3 (
    .pad    (pa_data[3]),
    .c2p    (core_pa_data[3])
  );

  sg13g2_IOPadOut16mA u_pad_n_pa_data_2 (
    .pad    (pa_data[2]),
    .c2p    (core_pa_data[2])
  );

  sg13g2_IOPadOut16mA u_pad_n_pa_data_1 (
    .pad    (pa_data[1]),
    .c2p    (core_pa_data[1])
  );

  sg13g2_IOPadOut16mA u_pad_n_pa_data_0 (
    .pad    (pa_data[0]),
    .c2p    (core_pa_data[0])
  );

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_n_iovdd_1 ();

  // EAST EDGE: PANEL B
  (* keep *)
  sg13g2_IOPadIOVss u_pad_e_iovss_0 ();

  sg13g2_IOPadOut16mA u_pad_e_pb_data_15 (
    .pad    (pb_data[15]),
    .c2p    (core_pb_data[15])
  );

  sg13g2_IOPadOut16mA u_pad_e_pb_data_14 (
    .pad    (pb_data[14]),
    .c2p    (core_pb_data[14])
  );

  sg13g2_IOPadOut16mA u_pad_e_pb_data_13 (
    .pad    (pb_data[13]),
    .c2p    (core_pb_data[13])
  );

  sg13g2_IOPadOut16mA u_pad_e_pb_data_12 (
    .pad    (pb_data[12]),
    .c2p    (core_pb_data[12])
  );

  (* keep *)
  sg13g2_IOPadVss u_pad_e_vss_0 ();

  sg13g2_IOPadOut16mA u_pad_e_pb_data_11 (
    .pad    (pb_data[11]),
    .c2p    (core_pb_data[11])
  );

  sg13g2_IOPadOut16mA u_pad_e_pb_data_10 (
    .pad    (pb_data[10]),
    .c2p    (core_pb_data[10])
  );

  sg13g2_IOPadOut16mA u_pad_e_pb_data_9 (
    .pad    (pb_data[9]),
    .c2p    (core_pb_data[9])
  );

  sg13g2_IOPadOut16mA u_pad_e_pb_data_8 (
    .pad    (pb_data[8]),
    .c2p    (core_pb_data[8])
  );

  (* keep *)
  sg13g2_IOPadVdd u_pad_e_vdd ();

  sg13g2_IOPadOut16mA u_pad_e_pb_de (
    .pad    (pb_de),
    .c2p    (core_pb_de)
  );

  sg13g2_IOPadOut16mA u_pad_e_pb_clk (
    .pad    (pb_clk),
    .c2p    (core_pb_clk)
  );

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_e_iovdd ();

  sg13g2_IOPadOut16mA u_pad_e_pb_data_7 (
    .pad    (pb_data[7]),
    .c2p    (core_pb_data[7])
  );

  sg13g2_IOPadOut16mA u_pad_e_pb_data_6 (
    .pad    (pb_data[6]),
    .c2p    (core_pb_data[6])
  );

  sg13g2_IOPadOut16mA u_pad_e_pb_data_5 (
    .pad    (pb_data[5]),
    .c2p    (core_pb_data[5])
  );

  sg13g2_IOPadOut16mA u_pad_e_pb_data_4 (
    .pad    (pb_data[4]),
    .c2p    (core_pb_data[4])
  );

  (* keep *)
  sg13g2_IOPadVss u_pad_e_vss_1 ();

  sg13g2_IOPadOut16mA u_pad_e_pb_data_3 (
    .pad    (pb_data[3]),
    .c2p    (core_pb_data[3])
  );

  sg13g2_IOPadOut16mA u_pad_e_pb_data_2 (
    .pad    (pb_data[2]),
    .c2p    (core_pb_data[2])
  );

  sg13g2_IOPadOut16mA u_pad_e_pb_data_1 (
    .pad    (pb_data[1]),
    .c2p    (core_pb_data[1])
  );

  sg13g2_IOPadOut16mA u_pad_e_pb_data_0 (
    .pad    (pb_data[0]),
    .c2p    (core_pb_data[0])
  );

  (* keep *)
  sg13g2_IOPadIOVss u_pad_e_iovss_1 ();

  // SOUTH EDGE: PANEL C AND SPI
  sg13g2_IOPadOut16mA u_pad_s_pc_data_15 (
    .pad    (pc_data[15]),
    .c2p    (core_pc_data[15])
  );

  sg13g2_IOPadOut16mA u_pad_s_pc_data_14 (
    .pad    (pc_data[14]),
    .c2p    (core_pc_data[14])
  );

  sg13g2_IOPadOut16mA u_pad_s_pc_data_13 (
    .pad    (pc_data[13]),
    .c2p    (core_pc_data[13])
  );

  sg13g2_IOPadOut16mA u_pad_s_pc_data_12 (
    .pad    (pc_data[12]),
    .c2p    (core_pc_data[12])
  );

  (* keep *)
  sg13g2_IOPadVdd u_pad_s_vdd ();

  sg13g2_IOPadOut16mA u_pad_s_pc_data_11 (
    .pad    (pc_data[11]),
    .c2p    (core_pc_data[11])
  );

  sg13g2_IOPadOut16mA u_pad_s_pc_data_10 (
    .pad    (pc_data[10]),
    .c2p    (core_pc_data[10])
  );

  sg13g2_IOPadOut16mA u_pad_s_pc_data_9 (
    .pad    (pc_data[9]),
    .c2p    (core_pc_data[9])
  );

  sg13g2_IOPadOut16mA u_pad_s_pc_data_8 (
    .pad    (pc_data[8]),
    .c2p    (core_pc_data[8])
  );

  sg13g2_IOPadOut16mA u_pad_s_pc_de (
    .pad    (pc_de),
    .c2p    (core_pc_de)
  );

  sg13g2_IOPadOut16mA u_pad_s_pc_clk (
    .pad    (pc_clk),
    .c2p    (core_pc_clk)
  );

  sg13g2_IOPadOut16mA u_pad_s_pc_data_7 (
    .pad    (pc_data[7]),
    .c2p    (core_pc_data[7])
  );

  sg13g2_IOPadOut16mA u_pad_s_pc_data_6 (
    .pad    (pc_data[6]),
    .c2p    (core_pc_data[6])
  );

  sg13g2_IOPadOut16mA u_pad_s_pc_data_5 (
    .pad    (pc_data[5]),
    .c2p    (core_pc_data[5])
  );

  sg13g2_IOPadOut16mA u_pad_s_pc_data_4 (
    .pad    (pc_data[4]),
    .c2p    (core_pc_data[4])
  );

  (* keep *)
  sg13g2_IOPadVss u_pad_s_vss ();

  sg13g2_IOPadOut16mA u_pad_s_pc_data_3 (
    .pad    (pc_data[3]),
    .c2p    (core_pc_data[3])
  );

  sg13g2_IOPadOut16mA u_pad_s_pc_data_2 (
    .pad    (pc_data[2]),
    .c2p    (core_pc_data[2])
  );

  sg13g2_IOPadOut16mA u_pad_s_pc_data_1 (
    .pad    (pc_data[1]),
    .c2p    (core_pc_data[1])
  );

  sg13g2_IOPadOut16mA u_pad_s_pc_data_0 (
    .pad    (pc_data[0]),
    .c2p    (core_pc_data[0])
  );

  (* keep *)
  sg13g2_IOPadIOVss u_pad_s_iovss ();

  sg13g2_IOPadIn u_pad_s_spi_sclk (
    .pad    (spi_sclk),
    .p2c    (core_spi_sclk)
  );

  sg13g2_IOPadIn u_pad_s_spi_cs_n (
    .pad    (spi_cs_n),
    .p2c    (core_spi_cs_n)
  );

  sg13g2_IOPadIn u_pad_s_spi_mosi (
    .pad    (spi_mosi),
    .p2c    (core_spi_mosi)
  );

  sg13g2_IOPadTriOut4mA u_pad_s_spi_miso (
    .pad    (spi_miso),
    .c2p    (core_spi_miso),
    .c2p_en (core_spi_miso_enable)
  );

  // CORE
  dhub_core u_core (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .test_mode        (core_test_mode),
    .irq              (core_irq),
    .link_clk         (core_link_clk),
    .link_ctl         (core_link_ctl),
    .link_data        (core_link_data),
    .pa_clk           (core_pa_clk),
    .pa_de            (core_pa_de),
    .pa_data          (core_pa_data),
    .pb_clk           (core_pb_clk),
    .pb_de            (core_pb_de),
    .pb_data          (core_pb_data),
    .pc_clk           (core_pc_clk),
    .pc_de            (core_pc_de),
    .pc_data          (core_pc_data),
    .spi_sclk         (core_spi_sclk),
    .spi_cs_n         (core_spi_cs_n),
    .spi_mosi         (core_spi_mosi),
    .spi_miso         (core_spi_miso),
    .spi_miso_enable  (core_spi_miso_enable),
    .scan_en_pin      (core_link_ctl),
    .scan_in          (core_link_data)
  );

endmodule
