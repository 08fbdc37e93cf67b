// Advance decision for the lockstep pipeline, and the group state behind it.
// Every cycle we look at the half that the input port will have at its head
// next cycle and decide whether the lanes take it, take a null, or hold. The
// decision is registered here once and copied by every unit, so it reaches the
// lane bus register one edge later and the lane stages two edges later.
module puc_flow #(
  parameter int PACK_DEPTH  = 4,
  parameter int TOKEN_DEPTH = 16
) (
  input  logic       clk,
  input  logic       rst_sync_n,

  input  logic       next_ready,
  input  logic [1:0] next_type,
  input  logic       next_half,
  input  logic [2:0] pack_load,
  input  logic [4:0] token_count,
  input  logic       token_push,

  output logic       advance,
  output logic       item_valid,
  output logic       item_opens,
  output logic [3:0] item_slot,
  output logic [9:0] item_bin
);

  typedef enum logic [1:0] {
    IDLE,
    OPEN,
    GAP,
    DRAIN
  } state_t;

  logic        rst_q;
  state_t      state;
  state_t      state_next;
  logic [5:0]  wait_count;
  logic [4:0]  null_count;
  logic        drained;
  logic [12:0] beat_index;

  always_ff @(posedge clk) rst_q <= !rst_sync_n;

  // output room
  // Every advance already decided can still complete one beat before the pack
  // queue count shows it. A half 0 also needs a token entry, and the push of
  // this cycle is not yet counted.
  logic room;
  logic token_room;

  assign room       = 4'(pack_load) + 4'(advance) + 4'd1 <= 4'(PACK_DEPTH);
  assign token_room = 6'(token_count) + 6'(token_push) + 6'd1 <= 6'(TOKEN_DEPTH);

  // decision
  logic take_bin;
  logic take_null;
  logic opens;
  logic closes;
  logic nulls_done;

  assign opens      = !next_half && (state != OPEN || next_type == 2'd1);
  assign closes     = next_half && next_type == 2'd2;
  assign nulls_done = take_null && null_count == 5'd31;

  always_comb begin
    take_bin  = 1'b0;
    take_null = 1'b0;
    case (state)
      IDLE, OPEN: take_bin = next_ready && room && (next_half || token_room);
      GAP: begin
        take_bin  = next_ready && room && token_room;
        take_null = !next_ready && room;
      end
      DRAIN: take_null = room;
      default: ;
    endcase
  end

  always_comb begin
    state_next = state;
    case (state)
      IDLE, GAP: begin
        if (take_bin && closes)
          state_next = GAP;
        else if (take_bin)
          state_next = OPEN;
        else if (nulls_done)
          state_next = IDLE;
      end
      OPEN: begin
        if (take_bin && closes)
          state_next = GAP;
        else if (!next_ready && !drained && wait_count == 6'd63)
          state_next = DRAIN;
      end
      DRAIN: begin
        if (nulls_done)
          state_next = OPEN;
      end
      default: ;
    endcase
  end

  // state and counters
  always_ff @(posedge clk) begin
    if (rst_q) begin
      state      <= IDLE;
      wait_count <= '0;
      null_count <= '0;
      drained    <= 1'b0;
      beat_index <= '0;
    end else begin
      state <= state_next;

      if (state != OPEN || next_ready)
        wait_count <= '0;
      else if (!drained)
        wait_count <= wait_count + 6'd1;

      if (state_next != state)
        null_count <= '0;
      else if (take_null)
        null_count <= null_count + 5'd1;

      // A drained group waits without further drains until a bin enters.
      if (take_bin)
        drained <= 1'b0;
      else if (state == DRAIN && nulls_done)
        drained <= 1'b1;

      if (take_bin) begin
        if (opens)
          beat_index <= '0;
        else if (next_half)
          beat_index <= beat_index + 13'd1;
      end
    end
  end

  // registered decision
  logic [12:0] index;

  assign index = opens ? 13'd0 : beat_index;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      advance    <= 1'b0;
      item_valid <= 1'b0;
      item_opens <= 1'b0;
    end else begin
      advance    <= take_bin || take_null;
      item_valid <= take_bin;
      item_opens <= take_bin && opens;
    end
  end

  always_ff @(posedge clk) begin
    if (take_bin) begin
      item_slot <= {index[2:0], next_half};
      item_bin  <= index[12:3];
    end
  end

endmodule
