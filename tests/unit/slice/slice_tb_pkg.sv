// Reference forms of a tile for the slice testbench: the encoder's choice of
// one plane, two planes or raw, and the packed bits of each form.
package slice_tb_pkg;

  typedef logic [31:0] tile_t [8][8];

  function automatic bit fits(input logic [31:0] residual);
    return residual == 32'd0 || residual == 32'd1 || residual == 32'hffff_ffff;
  endfunction

  function automatic void encode(input tile_t z, output logic [1:0] mode, output logic [383:0] bits);
    logic [31:0] e;
    logic [31:0] p;
    logic [31:0] ea [8];
    logic [31:0] eb [8];
    logic [31:0] va [8][8];
    logic [31:0] vb [8][8];
    int          brk [8];
    int          lo;
    int          hi;
    int          best;
    int          i;
    bit          ok;
    bit          valid;

    // one plane
    bits = '0;
    ok = 1;
    i = 0;
    bits[31:0]  = z[0][0];
    bits[63:32] = z[0][1] - z[0][0];
    bits[95:64] = z[1][0] - z[0][0];
    for (int r = 0; r < 8; r++) begin
      for (int c = 0; c < 8; c++) begin
        if ((r == 0 && c < 2) || (r == 1 && c == 0)) continue;
        if (r == 0)      p = 2 * z[0][c-1] - z[0][c-2];
        else if (r == 1) p = z[1][c-1] + z[0][c] - z[0][c-1];
        else             p = 2 * z[r-1][c] - z[r-2][c];
        e = z[r][c] - p;
        if (!fits(e)) ok = 0;
        bits[96 + 2 * i +: 2] = e[1:0];
        i++;
      end
    end
    if (ok) begin
      mode = 2'b01;
      return;
    end

    // two planes, greedy break search
    bits = '0;
    for (int r = 0; r < 8; r++) begin
      for (int c = 0; c < 8; c++) begin
        ea[c] = 'x;
        eb[c] = 'x;
        if (r == 0) begin
          if (c >= 2) ea[c] = z[0][c] - (2 * z[0][c-1] - z[0][c-2]);
          if (c <= 5) eb[c] = z[0][c] - (2 * z[0][c+1] - z[0][c+2]);
        end else if (r == 1) begin
          if (c >= 1) ea[c] = z[1][c] - (z[1][c-1] + va[0][c] - va[0][c-1]);
          if (c <= 6) eb[c] = z[1][c] - (z[1][c+1] + vb[0][c] - vb[0][c+1]);
        end else begin
          ea[c] = z[r][c] - (2 * va[r-1][c] - va[r-2][c]);
          eb[c] = z[r][c] - (2 * vb[r-1][c] - vb[r-2][c]);
        end
      end
      lo = (r == 0) ? 2 : (r == 1) ? 1 : 0;
      hi = (r == 0) ? 6 : (r == 1) ? 7 : 8;
      best = -1;
      for (int b = lo; b <= hi; b++) begin
        valid = 1;
        for (int c = 0; c < 8; c++) begin
          if (c < b && !((r == 0 && c < 2) || (r == 1 && c == 0)) && !fits(ea[c])) valid = 0;
          if (c >= b && !((r == 0 && c > 5) || (r == 1 && c == 7)) && !fits(eb[c])) valid = 0;
        end
        if (valid) best = b;
      end
      if (best < 0) begin
        mode = 2'b00;
        bits = '0;
        return;
      end
      brk[r] = best;
      for (int c = 0; c < 8; c++) begin
        if (r == 0) begin
          va[0][c] = (c < 2 || c < best) ? z[0][c] : 2 * va[0][c-1] - va[0][c-2];
        end else if (r == 1) begin
          va[1][c] = (c < best) ? z[1][c] : va[1][c-1] + va[0][c] - va[0][c-1];
        end else begin
          va[r][c] = (c < best) ? z[r][c] : 2 * va[r-1][c] - va[r-2][c];
        end
      end
      for (int c = 7; c >= 0; c--) begin
        if (r == 0) begin
          vb[0][c] = (c > 5 || c >= best) ? z[0][c] : 2 * vb[0][c+1] - vb[0][c+2];
        end else if (r == 1) begin
          vb[1][c] = (c >= best) ? z[1][c] : vb[1][c+1] + vb[0][c] - vb[0][c+1];
        end else begin
          vb[r][c] = (c >= best) ? z[r][c] : 2 * vb[r-1][c] - vb[r-2][c];
        end
      end
    end
    bits[31:0]    = z[0][0];
    bits[63:32]   = z[0][1] - z[0][0];
    bits[95:64]   = z[1][0] - z[0][0];
    bits[127:96]  = z[0][7];
    bits[159:128] = z[0][6] - z[0][7];
    bits[191:160] = z[1][7] - z[0][7];
    for (int r = 0; r < 8; r++) begin
      bits[192 + 4 * r +: 4] = 4'(brk[r]);
    end
    i = 0;
    for (int r = 0; r < 8; r++) begin
      for (int c = 0; c < 8; c++) begin
        if ((r == 0 && (c < 2 || c > 5)) || (r == 1 && (c == 0 || c == 7))) continue;
        e = (c < brk[r]) ? z[r][c] - (r == 0 ? 2 * z[0][c-1] - z[0][c-2]
                                    : r == 1 ? z[1][c-1] + va[0][c] - va[0][c-1]
                                             : 2 * va[r-1][c] - va[r-2][c])
                         : z[r][c] - (r == 0 ? 2 * z[0][c+1] - z[0][c+2]
                                    : r == 1 ? z[1][c+1] + vb[0][c] - vb[0][c+1]
                                             : 2 * vb[r-1][c] - vb[r-2][c]);
        bits[224 + 2 * i +: 2] = e[1:0];
        i++;
      end
    end
    mode = 2'b10;
  endfunction

  function automatic logic [255:0] row_of(input tile_t z, input int r);
    logic [255:0] row;
    for (int c = 0; c < 8; c++) begin
      row[32 * c +: 32] = z[r][c];
    end
    return row;
  endfunction

  function automatic tile_t tile_of(input logic [255:0] rows [8]);
    tile_t z;
    for (int r = 0; r < 8; r++) begin
      for (int c = 0; c < 8; c++) begin
        z[r][c] = rows[r][32 * c +: 32];
      end
    end
    return z;
  endfunction

endpackage
