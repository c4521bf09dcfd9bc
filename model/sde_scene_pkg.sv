// Synthetic rectified stereo scene with a known disparity field.
package sde_scene_pkg;
  import sde_model_pkg::*;

  localparam int KNOT_SPACING = 48;     // texture knots every 3 pixels, in 1/16 pixel
  localparam int KNOT_ROW_SHIFT = 2;    // and every 4 rows
  localparam int TILE_COL_SHIFT = 7;    // regions of 128 columns
  localparam int TILE_ROW_SHIFT = 5;    // by 32 rows
  localparam int MIN_DISPARITY16 = 32;
  localparam int MAX_DISPARITY16 = 960;
  localparam int FLAT_LEVEL = 120;

  typedef enum int {TEXTURED, FLAT, REPETITIVE} region_t;

  function automatic int unsigned hash(input int seed, input int a, input int b);
    int unsigned h;
    h = (a * 32'h9E3779B1) ^ (b * 32'h85EBCA77) ^ (seed * 32'hC2B2AE3D);
    h ^= h >> 15;
    h *= 32'h2C1B3C6D;
    h ^= h >> 13;
    return h;
  endfunction

  // REGIONS
  // Region kind by texture tile: seven in ten textured, one flat, two repeating every 12 pixels.
  function automatic region_t region(input int seed, input int row, input int u);
    int unsigned h;
    h = hash(seed + 101, u >> (TILE_COL_SHIFT + 4), row >> TILE_ROW_SHIFT) % 10;
    return (h < 7) ? TEXTURED : (h < 8) ? FLAT : REPETITIVE;
  endfunction

  // Flat knots sit at one level with one in eight raised by one, so many flat patches have no variance.
  function automatic int knot(input int seed, input region_t kind, input int gx, input int gy);
    case (kind)
      FLAT: return FLAT_LEVEL + int'(hash(seed, gx, gy) >> 29 == 7);
      REPETITIVE: return int'(hash(seed, gx & 3, gy) >> 24);
      default: return int'(hash(seed, gx, gy) >> 24);
    endcase
  endfunction

  // TEXTURE
  // Bilinear surface over hashed knots, at row and column u in 1/16 pixel.
  function automatic int texture(input int seed, input int row, input int u);
    region_t kind;
    int gx;
    int gy;
    int fx;
    int fy;
    kind = region(seed, row, u);
    gx = u / KNOT_SPACING;
    gy = row >> KNOT_ROW_SHIFT;
    fx = u % KNOT_SPACING;
    fy = row & 3;
    return ((KNOT_SPACING - fx) * ((4 - fy) * knot(seed, kind, gx, gy) + fy * knot(seed, kind, gx, gy + 1))
          + fx * ((4 - fy) * knot(seed, kind, gx + 1, gy) + fy * knot(seed, kind, gx + 1, gy + 1))
          + 2 * KNOT_SPACING) / (4 * KNOT_SPACING);
  endfunction

  // DISPARITY FIELD
  // Constant over tiles of the right image, from 2 to 60 pixels.
  function automatic int true_disparity16(input int seed, input int row, input int col);
    int unsigned h;
    h = hash(seed + 202, col >> TILE_COL_SHIFT, row >> TILE_ROW_SHIFT);
    return MIN_DISPARITY16 + int'(h % (MAX_DISPARITY16 - MIN_DISPARITY16 + 1));
  endfunction

  function automatic logic [7:0] pixel(input int seed, input int eye, input int row, input int col);
    if (eye == 0) begin
      return 8'(texture(seed, row, 16 * col));
    end
    return 8'(texture(seed, row, 16 * col + true_disparity16(seed, row, col)));
  endfunction

  // CORNER WINDOWS
  function automatic void gather(input int seed, input int x, input int y, output left_t left, output right_t right);
    for (int r = 0; r < 8; r++) begin
      for (int j = 0; j < 10; j++) begin
        left[r][j] = pixel(seed, 0, y - 3 + r, x - 4 + j);
      end
      for (int j = 0; j < 73; j++) begin
        right[r][j] = pixel(seed, 1, y - 3 + r, x - 67 + j);
      end
    end
  endfunction

endpackage
