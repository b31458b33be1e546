// Window stepper: walks 2x2 tile windows over the tile range and forms one slot per group.
module binner_stepper
  import binner_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       reset,
  input  logic                                       freeze,

  // FROM SETUP
  input  logic                                       in_valid,
  input  logic                                       in_culled,
  input  logic                                       in_pass_end,
  input  logic [INDEX_WIDTH-1:0]                     in_index,
  input  logic [FLAGS_WIDTH-1:0]                     in_flags,
  input  logic [3:0]                                 in_tile_x0,
  input  logic [3:0]                                 in_tile_x1,
  input  logic [2:0]                                 in_tile_y0,
  input  logic [2:0]                                 in_tile_y1,
  input  logic [CLIP_WIDTH-1:0]                      in_first_cx0,
  input  logic [CLIP_WIDTH-1:0]                      in_last_cx1,
  input  logic [CLIP_WIDTH-1:0]                      in_first_cy0,
  input  logic [CLIP_WIDTH-1:0]                      in_last_cy1,
  input  logic                                       in_single_column,
  input  logic                                       in_single_row,
  output logic                                       hold,

  // CREDIT
  input  logic [GROUP_COUNT-1:0][CREDIT_WIDTH-1:0]   credit_free,

  // BEAT
  output logic [GROUP_COUNT-1:0]                     slot_valid,
  output logic [GROUP_COUNT-1:0][LOCAL_TILE_WIDTH-1:0] slot_tile,
  output logic [GROUP_COUNT-1:0][LOCAL_TILES-1:0]    slot_tile_onehot,
  output logic [GROUP_COUNT-1:0][4*CLIP_WIDTH-1:0]   slot_clip,    // {cy1, cy0, cx1, cx0}
  output logic [INDEX_WIDTH-1:0]                     beat_index,
  output logic [FLAGS_WIDTH-1:0]                     beat_flags,
  output logic                                       beat_pass_end,

  // STATUS AND EVENTS
  output logic                                       busy,
  output logic                                       event_culled
);

  // WALK STATE
  logic       first;            // next window is the first of the primitive
  logic       token_due;        // windows done, pass-end token still to go
  logic [3:0] walk_x;
  logic [2:0] walk_y;
  logic       column_last;      // walk window lies in the last column
  logic       row_last;         // walk window lies in the last row


  // WINDOW ORIGIN
  // The last-column and last-row flags are prepared one window ahead, so that the end of a
  // primitive, which stalls the whole front end, is known from registers.
  logic [3:0] origin_x;
  logic [2:0] origin_y;
  logic       at_column_last;
  logic       at_row_last;
  logic       last_window;

  assign origin_x = first ? in_tile_x0 : walk_x;
  assign origin_y = first ? in_tile_y0 : walk_y;
  assign at_column_last = first ? in_single_column : column_last;
  assign at_row_last = first ? in_single_row : row_last;
  assign last_window = at_column_last & at_row_last;

  // SLOT TILES
  logic [GROUP_COUNT-1:0]                       tile_valid;
  logic [GROUP_COUNT-1:0][LOCAL_TILE_WIDTH-1:0] tile_local;
  logic [GROUP_COUNT-1:0][4*CLIP_WIDTH-1:0]     tile_clip;

  // BEAT CHOICE
  logic window_beat;
  logic token_beat;
  logic issue;
  logic finish;

  assign window_beat = in_valid & ~in_culled & ~token_due;
  assign token_beat = in_valid & in_pass_end & (in_culled | token_due);

  // CREDIT
  // A beat needs credit only from the groups that it can add a hold-queue entry to: the groups
  // of its valid slots, or all four for a token. A beat that skips a group adds nothing to that
  // group's queue, so the allowance for the beats in flight still holds there.
  logic [GROUP_COUNT-1:0] credit_needed;
  logic                   credit_ok;

  assign credit_needed = token_beat ? '1 : tile_valid;

  always_comb begin
    credit_ok = 1'b1;
    for (int g = 0; g < GROUP_COUNT; g++) begin
      if (credit_needed[g] && credit_free[g] <= CREDIT_WIDTH'(HOLD_ALLOWANCE)) begin
        credit_ok = 1'b0;
      end
    end
  end
  assign issue = ~freeze & credit_ok & (window_beat | token_beat);

  // A primitive leaves the stepper on its last beat. A culled primitive without the
  // pass-end flag needs no beat and leaves in one cycle.
  always_comb begin
    finish = 1'b0;
    if (!freeze && in_valid) begin
      if (in_culled && !in_pass_end) begin
        finish = 1'b1;
      end else if (issue && token_beat) begin
        finish = 1'b1;
      end else if (issue && last_window && !in_pass_end) begin
        finish = 1'b1;
      end
    end
  end

  assign hold = freeze | (in_valid & ~finish);

  always_ff @(posedge clk) begin
    if (reset) begin
      first <= 1'b1;
      token_due <= 1'b0;
    end else if (finish) begin
      first <= 1'b1;
      token_due <= 1'b0;
    end else if (issue && window_beat) begin
      first <= 1'b0;
      token_due <= last_window;
    end
  end

  always_ff @(posedge clk) begin
    if (issue && window_beat) begin
      if (at_column_last) begin
        walk_x <= in_tile_x0;
        walk_y <= origin_y + 3'd2;
        column_last <= in_single_column;
        row_last <= ({1'b0, origin_y} + 4'd4) > {1'b0, in_tile_y1};
      end else begin
        walk_x <= origin_x + 4'd2;
        walk_y <= origin_y;
        column_last <= ({1'b0, origin_x} + 5'd4) > {1'b0, in_tile_x1};
        row_last <= at_row_last;
      end
    end
  end

  // SLOTS
  // Group g takes the window tile whose x and y parities match g[0] and g[1].

  always_comb begin
    for (int g = 0; g < GROUP_COUNT; g++) begin
      logic [4:0] x;
      logic [3:0] y;
      logic [4:0] cx0;
      logic [4:0] cx1;
      logic [4:0] cy0;
      logic [4:0] cy1;

      x = {1'b0, origin_x} + {4'd0, origin_x[0] ^ g[0]};
      y = {1'b0, origin_y} + {3'd0, origin_y[0] ^ g[1]};
      tile_valid[g] = (x <= {1'b0, in_tile_x1}) && (y <= {1'b0, in_tile_y1});
      tile_local[g] = {y[2:1], x[3:1]};

      cx0 = (x[3:0] == in_tile_x0) ? in_first_cx0 : 5'd0;
      cx1 = (x[3:0] == in_tile_x1) ? in_last_cx1 : 5'd31;
      cy0 = (y[2:0] == in_tile_y0) ? in_first_cy0 : 5'd0;
      cy1 = (y[2:0] == in_tile_y1) ? in_last_cy1 : 5'd31;
      tile_clip[g] = {cy1, cy0, cx1, cx0};
    end
  end

  // BEAT REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid <= '0;
      beat_pass_end <= 1'b0;
    end else begin
      slot_valid <= (issue && window_beat) ? tile_valid : '0;
      beat_pass_end <= issue & token_beat;
    end
  end

  // Data registers load every cycle, since the valid bits alone mark a beat.
  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUP_COUNT; g++) begin
      slot_tile[g] <= tile_local[g];
      slot_tile_onehot[g] <= LOCAL_TILES'(1) << tile_local[g];
      slot_clip[g] <= tile_clip[g];
    end
    beat_index <= in_index;
    beat_flags <= in_flags;
  end

  // EVENTS
  always_ff @(posedge clk) begin
    if (reset) begin
      event_culled <= 1'b0;
    end else begin
      event_culled <= finish & in_culled;
    end
  end

  assign busy = in_valid | (|slot_valid) | beat_pass_end;

endmodule
