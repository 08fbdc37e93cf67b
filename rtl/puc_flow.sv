// Advance decision for the lockstep pipeline, and the group state behind it.
// Every cycle we decide for the slot that the gearbox will present next cycle:
// take it, take a null, or hold. A slot needs its first beat, and a straddling
// slot also the beat after it unless the row is cut there. The decision is
// registered here once and copied by every unit, so it reaches the lane bus
// register one edge later and the lane stages two edges later.
module puc_flow #(
  parameter int PACK_DEPTH  = 4,
  parameter int TOKEN_DEPTH = 16
) (
  input  logic            clk,
  input  logic            rst_sync_n,

  input  logic            first_present,
  input  logic [1:0]      first_type,
  input  logic            second_present,
  input  logic [1:0]      second_type,
  input  logic [2:0]      pack_load,
  input  logic [4:0]      token_count,
  input  logic            token_push,

  output logic            advance,
  output logic            item_valid,
  output logic [2:0]      item_lanes,
  output logic            item_opens,
  output logic            item_finish,
  output logic [3:0]      item_slot,
  output logic [9:0]      item_bin,
  output logic [2:0][7:0] item_offset
);

  localparam logic [1:0] FIRST  = 2'd1;
  localparam logic [1:0] LAST   = 2'd2;
  localparam logic [1:0] CONFIG = 2'd3;

  typedef enum logic [1:0] {
    IDLE,
    OPEN,
    GAP,
    DRAIN
  } state_t;

  logic       rst_q;
  state_t     state;
  state_t     state_next;
  logic [3:0] slot;
  logic [9:0] bin;
  logic [5:0] wait_count;
  logic [4:0] null_count;
  logic       drained;

  always_ff @(posedge clk) rst_q <= !rst_sync_n;

  // output room
  // Every advance already decided can still complete one beat before the pack
  // queue count shows it. A slot that finishes a beat also needs a token
  // entry, and the push of this cycle is not yet counted.
  logic room;
  logic token_room;

  assign room       = 4'(pack_load) + 4'(advance) + 4'd1 <= 4'(PACK_DEPTH);
  assign token_room = 6'(token_count) + 6'(token_push) + 6'd1 <= 6'(TOKEN_DEPTH);

  // slot shape
  // The slot counter is back at 0 whenever no group is open, so its low
  // three bits give the offset of the next slot in every state. They are
  // read from slot itself, with no wire of their own, so that the register
  // keeps one name in every netlist.
  logic       straddle;
  logic       finish;
  logic [2:0] offset;

  assign straddle = slot[2:0] == 3'd2 || slot[2:0] == 3'd5;
  assign finish   = straddle || slot[2:0] == 3'd7;
  assign offset   = 3'(3 * slot[2:0]);

  // decision
  logic group_open;
  logic opens;
  logic first_data;
  logic first_config;
  logic cut;
  logic ready;
  logic closes;
  logic take_bin;
  logic take_null;
  logic nulls_done;
  logic [2:0] lanes;

  // A configuration beat closes the group as if the data beat before it had
  // type 2. We close at that beat's last slot when the configuration beat is
  // already in, and otherwise as soon as it is the next beat, so that the
  // pipeline runs gap nulls rather than stopping with a group open.
  assign group_open   = state == OPEN || state == DRAIN;
  assign opens        = !group_open || (slot[2:0] == 3'd0 && first_type == FIRST);
  assign first_data   = first_present && first_type != CONFIG;
  assign first_config = first_present && first_type == CONFIG;
  assign cut          = straddle && (first_type == LAST
                        || (second_present && (second_type == FIRST || second_type == CONFIG)));
  assign ready        = first_data && (!straddle || first_type == LAST || second_present);
  assign closes       = finish && (first_type == LAST || (second_present && second_type == CONFIG));
  assign nulls_done   = take_null && null_count == 5'd31;

  // Lanes whose items lie in the beat after a cut take a null.
  assign lanes = {!cut, !(cut && slot[2:0] == 3'd5), 1'b1};

  always_comb begin
    take_bin  = 1'b0;
    take_null = 1'b0;
    case (state)
      IDLE: take_bin = ready && room && (!finish || token_room);
      OPEN: begin
        take_bin  = ready && room && (!finish || token_room);
        take_null = first_config && room;
      end
      GAP: begin
        take_bin  = ready && room && (!finish || token_room);
        take_null = !ready && room;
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
        else if (take_bin)
          state_next = OPEN;
        else if (first_config)
          state_next = GAP;
        else if (!ready && !drained && wait_count == 6'd63)
          state_next = DRAIN;
      end
      DRAIN: begin
        if (first_config)
          state_next = GAP;
        else if (nulls_done)
          state_next = OPEN;
      end
      default: ;
    endcase
  end

  // slot and bin of the item
  logic [3:0] index;
  logic [9:0] row;

  assign index = opens ? 4'd0 : slot;
  assign row   = opens ? 10'd0 : bin;

  // state and counters
  always_ff @(posedge clk) begin
    if (rst_q) begin
      state      <= IDLE;
      slot       <= '0;
      bin        <= '0;
      wait_count <= '0;
      null_count <= '0;
      drained    <= 1'b0;
    end else begin
      state <= state_next;

      if (take_bin) begin
        if (cut || closes) begin
          slot <= '0;
          bin  <= '0;
        end else begin
          slot <= index + 4'd1;
          bin  <= index == 4'd15 ? row + 10'd1 : row;
        end
      end else if (first_config) begin
        slot <= '0;
        bin  <= '0;
      end

      if (state != OPEN || ready)
        wait_count <= '0;
      else if (!drained)
        wait_count <= wait_count + 6'd1;

      if (state_next != state)
        null_count <= '0;
      else if (take_null)
        null_count <= null_count + 5'd1;

      // A drained group waits without further drains until a slot enters.
      if (take_bin)
        drained <= 1'b0;
      else if (state == DRAIN && nulls_done)
        drained <= 1'b1;
    end
  end

  // registered decision
  always_ff @(posedge clk) begin
    if (rst_q) begin
      advance     <= 1'b0;
      item_valid  <= 1'b0;
      item_lanes  <= '0;
      item_opens  <= 1'b0;
      item_finish <= 1'b0;
    end else begin
      advance     <= take_bin || take_null;
      item_valid  <= take_bin;
      item_lanes  <= take_bin ? lanes : 3'd0;
      item_opens  <= take_bin && opens;
      item_finish <= take_bin && finish;
    end
  end

  always_ff @(posedge clk) begin
    if (take_bin) begin
      item_slot <= index;
      item_bin  <= row;
    end
  end

  // The gearbox keeps one offset select per lane, so that no select bit
  // drives more than the 16 bits of one item. Each copy loads only when its
  // lane takes an item, which also keeps synthesis from merging them.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 3; lane++)
      if (take_bin && lanes[lane])
        item_offset[lane] <= 8'(1) << offset;
  end

endmodule
