// Tag array: 32 fully associative tags held in flops, each with a valid
// bit, a dirty bit and a reference bit for not-recently-used replacement.
// An access sets the way's reference bit, and when that would leave every
// bit set, the others are cleared. The victim is the first invalid way, else
// the first clean unreferenced way, else the first clean way, and only when
// every tile is dirty the first unreferenced way.
module slice_tag_array (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // lookup of the transfer's tile, compared every cycle
  input  logic [16:0]  lookup_tile,
  output logic         lookup_hit,
  output logic [4:0]   lookup_way,

  // registered state summaries
  output logic [4:0]   victim_way,
  output logic [4:0]   dirty_way,
  output logic         any_dirty,
  output logic         all_dirty,

  // tag of one way
  input  logic [4:0]   read_way,
  output logic [16:0]  read_tile,

  // updates
  input  logic         set_valid,
  input  logic         set_dirty,
  input  logic         touch,
  input  logic         drop,
  input  logic [4:0]   drop_way,
  input  logic [4:0]   update_way,
  input  logic [16:0]  update_tile,
  input  logic         clean,
  input  logic [4:0]   clean_way,
  input  logic         clear_all
);

  localparam int WAYS = 32;

  logic [16:0]     tag [WAYS];
  logic [WAYS-1:0] valid;
  logic [WAYS-1:0] dirty;
  logic [WAYS-1:0] referenced;
  logic [WAYS-1:0] match;
  logic [WAYS-1:0] update_select;
  logic [WAYS-1:0] drop_select;
  logic [WAYS-1:0] referenced_set;

  function automatic logic [4:0] first_set(input logic [WAYS-1:0] vector);
    first_set = 5'd0;
    for (int i = WAYS - 1; i >= 0; i--) begin
      if (vector[i]) begin
        first_set = 5'(i);
      end
    end
  endfunction

  function automatic logic [4:0] encode(input logic [WAYS-1:0] onehot);
    encode = 5'd0;
    for (int i = 0; i < WAYS; i++) begin
      encode = encode | (onehot[i] ? 5'(i) : 5'd0);
    end
  endfunction

  // lookup
  always_comb begin
    for (int i = 0; i < WAYS; i++) begin
      match[i] = valid[i] && tag[i] == lookup_tile;
    end
  end

  assign lookup_hit = |match;
  assign lookup_way = encode(match);

  assign read_tile = tag[read_way];

  // reference bits
  assign update_select  = WAYS'(1) << update_way;
  assign drop_select    = drop ? WAYS'(1) << drop_way : '0;
  assign referenced_set = referenced | update_select;

  always_ff @(posedge clk) begin
    if (!rst_n || clear_all) begin
      valid      <= '0;
      dirty      <= '0;
      referenced <= '0;
    end else begin
      if (set_valid) begin
        valid <= (valid & ~drop_select) | update_select;
        dirty <= set_dirty ? ((dirty & ~drop_select) | update_select) : (dirty & ~update_select);
      end else if (clean) begin
        dirty <= dirty & ~(WAYS'(1) << clean_way);
      end
      if (set_valid || touch) begin
        referenced <= (&referenced_set) ? update_select : referenced_set;
      end
    end
  end

  // Each tag loads through its own clock gate, as it holds for long.
  for (genvar i = 0; i < WAYS; i++) begin : g_tag
    logic        tag_clk;
    logic [16:0] value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (set_valid && update_way == 5'(i)),
      .test_enable (scan_en),
      .gated_clk   (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      value <= update_tile;
    end

    assign tag[i] = value;
  end

  // Replacement and write-back candidates. A dirty way is always valid.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      victim_way <= 5'd0;
      dirty_way  <= 5'd0;
      any_dirty  <= 1'b0;
      all_dirty  <= 1'b0;
    end else begin
      if (!(&valid)) begin
        victim_way <= first_set(~valid);
      end else if (|(~dirty & ~referenced)) begin
        victim_way <= first_set(~dirty & ~referenced);
      end else if (|(~dirty)) begin
        victim_way <= first_set(~dirty);
      end else begin
        victim_way <= first_set(~referenced);
      end
      dirty_way <= first_set(dirty);
      any_dirty <= |dirty;
      all_dirty <= &dirty;
    end
  end

endmodule
