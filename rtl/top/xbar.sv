// Crossbar strip between the two slice rows. Request beats are held at the
// east edge, pass one register in the middle of the strip and land in the
// skid registers of the arbiter beside their slice, which feeds the slice
// in the next cycle. Return rows run east on one AND-OR bus per port, with
// a register in the middle for the two western columns. An uncontended read
// reaches the slice's pins three cycles after the port takes it, and its
// rows leave the port two cycles after the slice shows them.
module xbar (
  input  logic                 clk,
  input  logic                 rst_east_n,
  input  logic                 rst_mid_n,
  input  logic [7:0]           rst_slice_n,
  input  logic                 bist_enable,

  // drain control from the command sequencer
  input  logic                 stop,
  output logic                 drained,

  // depth-test port 0
  input  logic                 dt0_req_valid,
  output logic                 dt0_req_ready,
  input  logic                 dt0_req_op,
  input  logic [19:0]          dt0_req_tile,
  input  logic [2:0]           dt0_req_row,
  input  logic [255:0]         dt0_req_data,
  output logic                 dt0_rsp_valid,
  input  logic                 dt0_rsp_ready,
  output logic [19:0]          dt0_rsp_tile,
  output logic [2:0]           dt0_rsp_row,
  output logic [255:0]         dt0_rsp_data,

  // depth-test port 1
  input  logic                 dt1_req_valid,
  output logic                 dt1_req_ready,
  input  logic                 dt1_req_op,
  input  logic [19:0]          dt1_req_tile,
  input  logic [2:0]           dt1_req_row,
  input  logic [255:0]         dt1_req_data,
  output logic                 dt1_rsp_valid,
  input  logic                 dt1_rsp_ready,
  output logic [19:0]          dt1_rsp_tile,
  output logic [2:0]           dt1_rsp_row,
  output logic [255:0]         dt1_rsp_data,

  // slice crossbar pins
  output logic [7:0]           xb_req_valid,
  input  logic [7:0]           xb_req_ready,
  output logic [7:0]           xb_req_port,
  output logic [7:0]           xb_req_op,
  output logic [7:0][16:0]     xb_req_tile,
  output logic [7:0][2:0]      xb_req_row,
  output logic [7:0][255:0]    xb_req_data,
  input  logic [7:0]           xb_rsp_valid,
  output logic [7:0]           xb_rsp_ready,
  input  logic [7:0]           xb_rsp_port,
  input  logic [7:0][16:0]     xb_rsp_tile,
  input  logic [7:0][2:0]      xb_rsp_row,
  input  logic [7:0][255:0]    xb_rsp_data
);

  // east edge
  logic [1:0]         port_drained;
  logic [7:0]         send_slice [2];
  logic [1:0]         send_op;
  logic [16:0]        send_tile [2];
  logic [2:0]         send_row [2];
  logic [255:0]       send_data [2];
  logic [7:0]         credit_east [2];
  logic [7:0]         warm_east;
  logic               stop_east;
  logic               drained_east;
  logic               port_open;

  // middle of the strip
  logic [7:0]         strip_slice [2];
  logic [1:0]         strip_op;
  logic [16:0]        strip_tile [2];
  logic [2:0]         strip_row [2];
  logic [255:0]       strip_data [2];
  logic [7:0]         credit_mid [2];
  logic [7:0]         warm_mid;
  logic               stop_mid;
  logic [1:0]         go_east;
  logic [1:0]         go_mid;

  // beside each slice
  logic [1:0]         credit_local [8];
  logic [7:0]         warm_local;
  logic [7:0]         read_push;
  logic [7:0]         read_push_port;
  logic [7:0]         read_full;
  logic [1:0]         wanting [8];
  logic [7:0]         wanting_port [2];
  logic [7:0]         own;
  logic [7:0]         started;
  logic [7:0]         tile_end;
  logic [7:0]         grant [2];
  logic [1:0]         bus_valid [8];
  logic [19:0]        bus_tile [8][2];
  logic [2:0]         bus_row [8][2];
  logic [255:0]       bus_data [8][2];

  // return bus halves
  logic [1:0]         west_valid_next;
  logic [19:0]        west_tile_next [2];
  logic [2:0]         west_row_next [2];
  logic [255:0]       west_data_next [2];
  logic [1:0]         west_valid;
  logic [19:0]        west_tile [2];
  logic [2:0]         west_row [2];
  logic [255:0]       west_data [2];
  logic [1:0]         east_valid;
  logic [19:0]        east_tile [2];
  logic [2:0]         east_row [2];
  logic [255:0]       east_data [2];

  // port inputs at the east edge
  assign port_open = ~bist_enable & (&warm_east);

  xbar_port_in u_port_in0 (
    .clk           (clk),
    .rst_n         (rst_east_n),
    .req_valid     (dt0_req_valid),
    .req_ready     (dt0_req_ready),
    .req_op        (dt0_req_op),
    .req_tile      (dt0_req_tile),
    .req_row       (dt0_req_row),
    .req_data      (dt0_req_data),
    .open          (port_open),
    .stop          (stop_east),
    .drained       (port_drained[0]),
    .send_slice    (send_slice[0]),
    .send_op       (send_op[0]),
    .send_tile     (send_tile[0]),
    .send_row      (send_row[0]),
    .send_data     (send_data[0]),
    .credit_return (credit_east[0])
  );

  xbar_port_in u_port_in1 (
    .clk           (clk),
    .rst_n         (rst_east_n),
    .req_valid     (dt1_req_valid),
    .req_ready     (dt1_req_ready),
    .req_op        (dt1_req_op),
    .req_tile      (dt1_req_tile),
    .req_row       (dt1_req_row),
    .req_data      (dt1_req_data),
    .open          (port_open),
    .stop          (stop_east),
    .drained       (port_drained[1]),
    .send_slice    (send_slice[1]),
    .send_op       (send_op[1]),
    .send_tile     (send_tile[1]),
    .send_row      (send_row[1]),
    .send_data     (send_data[1]),
    .credit_return (credit_east[1])
  );

  // east-edge control registers
  always_ff @(posedge clk) begin
    if (!rst_east_n) begin
      credit_east[0] <= 8'd0;
      credit_east[1] <= 8'd0;
      warm_east      <= 8'd0;
      stop_east      <= 1'b1;
      drained_east   <= 1'b0;
    end else begin
      credit_east[0] <= credit_mid[0];
      credit_east[1] <= credit_mid[1];
      warm_east      <= warm_mid;
      stop_east      <= stop_mid;
      drained_east   <= &port_drained;
    end
  end

  // middle of the strip: request stage and control registers
  always_ff @(posedge clk) begin
    if (!rst_mid_n) begin
      strip_slice[0] <= 8'd0;
      strip_slice[1] <= 8'd0;
      credit_mid[0]  <= 8'd0;
      credit_mid[1]  <= 8'd0;
      warm_mid       <= 8'd0;
      stop_mid       <= 1'b1;
      drained        <= 1'b0;
      go_mid         <= 2'b00;
    end else begin
      strip_slice[0] <= send_slice[0];
      strip_slice[1] <= send_slice[1];
      for (int s = 0; s < 8; s++) begin
        credit_mid[0][s] <= credit_local[s][0];
        credit_mid[1][s] <= credit_local[s][1];
      end
      warm_mid <= warm_local;
      stop_mid <= stop;
      drained  <= drained_east;
      go_mid   <= go_east;
    end
  end

  always_ff @(posedge clk) begin
    strip_op <= send_op;
    for (int p = 0; p < 2; p++) begin
      strip_tile[p] <= send_tile[p];
      strip_row[p]  <= send_row[p];
      strip_data[p] <= send_data[p];
    end
  end

  // arbiter and return slot beside each slice
  for (genvar s = 0; s < 8; s++) begin : g_slice
    xbar_arbiter u_arbiter (
      .clk            (clk),
      .rst_n          (rst_slice_n[s]),
      .bist_enable    (bist_enable),
      .strip_valid    ({strip_slice[1][s], strip_slice[0][s]}),
      .strip_op       (strip_op),
      .strip_tile     (strip_tile),
      .strip_row      (strip_row),
      .strip_data     (strip_data),
      .xb_req_valid   (xb_req_valid[s]),
      .xb_req_ready   (xb_req_ready[s]),
      .xb_req_port    (xb_req_port[s]),
      .xb_req_op      (xb_req_op[s]),
      .xb_req_tile    (xb_req_tile[s]),
      .xb_req_row     (xb_req_row[s]),
      .xb_req_data    (xb_req_data[s]),
      .credit_return  (credit_local[s]),
      .read_push      (read_push[s]),
      .read_push_port (read_push_port[s]),
      .read_full      (read_full[s]),
      .warm           (warm_local[s])
    );

    xbar_return_local u_return_local (
      .clk            (clk),
      .rst_n          (rst_slice_n[s]),
      .slice_id       (3'(s)),
      .read_push      (read_push[s]),
      .read_push_port (read_push_port[s]),
      .read_full      (read_full[s]),
      .xb_rsp_valid   (xb_rsp_valid[s]),
      .xb_rsp_ready   (xb_rsp_ready[s]),
      .xb_rsp_port    (xb_rsp_port[s]),
      .xb_rsp_tile    (xb_rsp_tile[s]),
      .xb_rsp_row     (xb_rsp_row[s]),
      .xb_rsp_data    (xb_rsp_data[s]),
      .grant          ({grant[1][s], grant[0][s]}),
      .go             (go_mid),
      .wanting        (wanting[s]),
      .own            (own[s]),
      .started        (started[s]),
      .tile_end       (tile_end[s]),
      .bus_valid      (bus_valid[s]),
      .bus_tile       (bus_tile[s]),
      .bus_row        (bus_row[s]),
      .bus_data       (bus_data[s])
    );
  end

  // return controllers in the middle of the strip
  for (genvar p = 0; p < 2; p++) begin : g_return
    for (genvar s = 0; s < 8; s++) begin : g_want
      assign wanting_port[p][s] = wanting[s][p];
    end

    xbar_return_ctrl u_return_ctrl (
      .clk          (clk),
      .rst_n        (rst_mid_n),
      .wanting      (wanting_port[p]),
      .presenting   (xb_rsp_valid),
      .own          (own),
      .started      (started),
      .tile_end     (tile_end),
      .grant        (grant[p])
    );
  end

  // AND-OR bus: columns 0 and 1 (slices 0, 1, 4, 5) are registered in the
  // middle of the strip, columns 2 and 3 (slices 2, 3, 6, 7) go straight east.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      west_valid_next[p] = bus_valid[0][p] | bus_valid[1][p] | bus_valid[4][p] | bus_valid[5][p];
      west_tile_next[p]  = bus_tile[0][p] | bus_tile[1][p] | bus_tile[4][p] | bus_tile[5][p];
      west_row_next[p]   = bus_row[0][p] | bus_row[1][p] | bus_row[4][p] | bus_row[5][p];
      west_data_next[p]  = bus_data[0][p] | bus_data[1][p] | bus_data[4][p] | bus_data[5][p];
      east_valid[p]      = bus_valid[2][p] | bus_valid[3][p] | bus_valid[6][p] | bus_valid[7][p];
      east_tile[p]       = bus_tile[2][p] | bus_tile[3][p] | bus_tile[6][p] | bus_tile[7][p];
      east_row[p]        = bus_row[2][p] | bus_row[3][p] | bus_row[6][p] | bus_row[7][p];
      east_data[p]       = bus_data[2][p] | bus_data[3][p] | bus_data[6][p] | bus_data[7][p];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_mid_n) begin
      west_valid <= 2'b00;
    end else begin
      west_valid <= west_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      west_tile[p] <= west_tile_next[p];
      west_row[p]  <= west_row_next[p];
      west_data[p] <= west_data_next[p];
    end
  end

  // return queues at the east edge
  xbar_return_port u_return_port0 (
    .clk        (clk),
    .rst_n      (rst_east_n),
    .west_valid (west_valid[0]),
    .west_tile  (west_tile[0]),
    .west_row   (west_row[0]),
    .west_data  (west_data[0]),
    .east_valid (east_valid[0]),
    .east_tile  (east_tile[0]),
    .east_row   (east_row[0]),
    .east_data  (east_data[0]),
    .go         (go_east[0]),
    .rsp_valid  (dt0_rsp_valid),
    .rsp_ready  (dt0_rsp_ready),
    .rsp_tile   (dt0_rsp_tile),
    .rsp_row    (dt0_rsp_row),
    .rsp_data   (dt0_rsp_data)
  );

  xbar_return_port u_return_port1 (
    .clk        (clk),
    .rst_n      (rst_east_n),
    .west_valid (west_valid[1]),
    .west_tile  (west_tile[1]),
    .west_row   (west_row[1]),
    .west_data  (west_data[1]),
    .east_valid (east_valid[1]),
    .east_tile  (east_tile[1]),
    .east_row   (east_row[1]),
    .east_data  (east_data[1]),
    .go         (go_east[1]),
    .rsp_valid  (dt1_rsp_valid),
    .rsp_ready  (dt1_rsp_ready),
    .rsp_tile   (dt1_rsp_tile),
    .rsp_row    (dt1_rsp_row),
    .rsp_data   (dt1_rsp_data)
  );

endmodule
