// Triangle setup in two stages: bounding box, then cull, tile range and clip limits.
module binner_setup
  import binner_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   hold,

  // FROM INPUT
  input  logic                   in_valid,
  input  logic [PRIM_WIDTH-1:0]  in_data,

  // TO STEPPER
  output logic                   out_valid,
  output logic                   out_culled,
  output logic                   out_pass_end,
  output logic [INDEX_WIDTH-1:0] out_index,
  output logic [FLAGS_WIDTH-1:0] out_flags,
  output logic [3:0]             out_tile_x0,
  output logic [3:0]             out_tile_x1,
  output logic [2:0]             out_tile_y0,
  output logic [2:0]             out_tile_y1,
  output logic [CLIP_WIDTH-1:0]  out_first_cx0,   // cx0 in the first tile column, 0 in the others
  output logic [CLIP_WIDTH-1:0]  out_last_cx1,    // cx1 in the last tile column, 31 in the others
  output logic [CLIP_WIDTH-1:0]  out_first_cy0,
  output logic [CLIP_WIDTH-1:0]  out_last_cy1,
  output logic                   out_single_column, // tile range one or two columns wide
  output logic                   out_single_row,
  output logic                   busy
);

  // STAGE 1 PIXEL COORDINATES
  logic signed [PIXEL_WIDTH-1:0] px0;
  logic signed [PIXEL_WIDTH-1:0] py0;
  logic signed [PIXEL_WIDTH-1:0] px1;
  logic signed [PIXEL_WIDTH-1:0] py1;
  logic signed [PIXEL_WIDTH-1:0] px2;
  logic signed [PIXEL_WIDTH-1:0] py2;

  assign px0 = in_data[PRIM_X0_LSB + FRACTION_BITS +: PIXEL_WIDTH];
  assign py0 = in_data[PRIM_Y0_LSB + FRACTION_BITS +: PIXEL_WIDTH];
  assign px1 = in_data[PRIM_X1_LSB + FRACTION_BITS +: PIXEL_WIDTH];
  assign py1 = in_data[PRIM_Y1_LSB + FRACTION_BITS +: PIXEL_WIDTH];
  assign px2 = in_data[PRIM_X2_LSB + FRACTION_BITS +: PIXEL_WIDTH];
  assign py2 = in_data[PRIM_Y2_LSB + FRACTION_BITS +: PIXEL_WIDTH];

  // STAGE 1 BOX
  // The three pairwise compares run in parallel and select the result, one compare deep.
  logic x0_below_x1;
  logic x0_below_x2;
  logic x1_below_x2;
  logic y0_below_y1;
  logic y0_below_y2;
  logic y1_below_y2;
  logic signed [PIXEL_WIDTH-1:0] xmin;
  logic signed [PIXEL_WIDTH-1:0] xmax;
  logic signed [PIXEL_WIDTH-1:0] ymin;
  logic signed [PIXEL_WIDTH-1:0] ymax;

  assign x0_below_x1 = px0 < px1;
  assign x0_below_x2 = px0 < px2;
  assign x1_below_x2 = px1 < px2;
  assign y0_below_y1 = py0 < py1;
  assign y0_below_y2 = py0 < py2;
  assign y1_below_y2 = py1 < py2;

  always_comb begin
    if (x0_below_x1 && x0_below_x2) begin
      xmin = px0;
    end else if (!x0_below_x1 && x1_below_x2) begin
      xmin = px1;
    end else begin
      xmin = px2;
    end

    if (!x0_below_x1 && !x0_below_x2) begin
      xmax = px0;
    end else if (x0_below_x1 && !x1_below_x2) begin
      xmax = px1;
    end else begin
      xmax = px2;
    end

    if (y0_below_y1 && y0_below_y2) begin
      ymin = py0;
    end else if (!y0_below_y1 && y1_below_y2) begin
      ymin = py1;
    end else begin
      ymin = py2;
    end

    if (!y0_below_y1 && !y0_below_y2) begin
      ymax = py0;
    end else if (y0_below_y1 && !y1_below_y2) begin
      ymax = py1;
    end else begin
      ymax = py2;
    end
  end

  // STAGE 1 REGISTER
  logic                          box_valid;
  logic signed [PIXEL_WIDTH-1:0] box_xmin;
  logic signed [PIXEL_WIDTH-1:0] box_xmax;
  logic signed [PIXEL_WIDTH-1:0] box_ymin;
  logic signed [PIXEL_WIDTH-1:0] box_ymax;
  logic [INDEX_WIDTH-1:0]        box_index;
  logic [FLAGS_WIDTH-1:0]        box_flags;

  always_ff @(posedge clk) begin
    if (reset) begin
      box_valid <= 1'b0;
    end else if (!hold) begin
      box_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      box_xmin <= xmin;
      box_xmax <= xmax;
      box_ymin <= ymin;
      box_ymax <= ymax;
      box_index <= in_data[PRIM_INDEX_LSB +: INDEX_WIDTH];
      box_flags <= in_data[PRIM_FLAGS_LSB +: FLAGS_WIDTH];
    end
  end

  // STAGE 2 CULL
  // The screen is 512 by 256 pixels, so a box is off screen when a maximum is negative
  // or a non-negative minimum has a bit set above bit 8 (x) or bit 7 (y).
  logic culled;

  assign culled = box_xmax[PIXEL_WIDTH-1]
                | box_ymax[PIXEL_WIDTH-1]
                | (~box_xmin[PIXEL_WIDTH-1] & (|box_xmin[PIXEL_WIDTH-2:9]))
                | (~box_ymin[PIXEL_WIDTH-1] & (|box_ymin[PIXEL_WIDTH-2:8]));

  // STAGE 2 TILE RANGE AND CLIP LIMITS
  logic       xmin_left;
  logic       xmax_right;
  logic       ymin_above;
  logic       ymax_below;
  logic [3:0] tile_x0;
  logic [3:0] tile_x1;
  logic [2:0] tile_y0;
  logic [2:0] tile_y1;
  logic [4:0] first_cx0;
  logic [4:0] last_cx1;
  logic [4:0] first_cy0;
  logic [4:0] last_cy1;

  assign xmin_left = box_xmin[PIXEL_WIDTH-1];
  assign ymin_above = box_ymin[PIXEL_WIDTH-1];
  assign xmax_right = ~box_xmax[PIXEL_WIDTH-1] & (|box_xmax[PIXEL_WIDTH-2:9]);
  assign ymax_below = ~box_ymax[PIXEL_WIDTH-1] & (|box_ymax[PIXEL_WIDTH-2:8]);

  assign tile_x0 = xmin_left ? 4'd0 : box_xmin[8:5];
  assign tile_y0 = ymin_above ? 3'd0 : box_ymin[7:5];
  assign tile_x1 = xmax_right ? 4'd15 : box_xmax[8:5];
  assign tile_y1 = ymax_below ? 3'd7 : box_ymax[7:5];

  assign first_cx0 = xmin_left ? 5'd0 : box_xmin[4:0];
  assign first_cy0 = ymin_above ? 5'd0 : box_ymin[4:0];
  assign last_cx1 = xmax_right ? 5'd31 : box_xmax[4:0];
  assign last_cy1 = ymax_below ? 5'd31 : box_ymax[4:0];

  logic [3:0] columns;
  logic [2:0] rows;

  assign columns = tile_x1 - tile_x0;
  assign rows = tile_y1 - tile_y0;

  // STAGE 2 REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else if (!hold) begin
      out_valid <= box_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      out_culled <= culled;
      out_pass_end <= box_flags[FLAG_END_OF_PASS];
      out_index <= box_index;
      out_flags <= box_flags;
      out_tile_x0 <= tile_x0;
      out_tile_x1 <= tile_x1;
      out_tile_y0 <= tile_y0;
      out_tile_y1 <= tile_y1;
      out_first_cx0 <= first_cx0;
      out_last_cx1 <= last_cx1;
      out_first_cy0 <= first_cy0;
      out_last_cy1 <= last_cy1;
      out_single_column <= columns < 4'd2;
      out_single_row <= rows < 3'd2;
    end
  end

  assign busy = box_valid | out_valid;

endmodule
