// One stop of the register ring, with its crossing into the core domain.
module tsf_ring_node (
  input  logic        ring_clk,
  input  logic        ring_reset_n,
  input  logic        ring_in_valid,
  input  logic        ring_in_write,
  input  logic        ring_in_ack,
  input  logic [15:0] ring_in_addr,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_write,
  output logic        ring_out_ack,
  output logic [15:0] ring_out_addr,
  output logic [31:0] ring_out_data,
  output logic [11:0] local_addr,
  input  logic        local_hit,
  input  logic [31:0] local_read_data,
  output logic        local_write,
  output logic [31:0] local_write_data,
  input  logic        clk,
  input  logic        reset_n,
  output logic        core_valid,
  output logic        core_write,
  output logic [11:0] core_addr,
  output logic [31:0] core_write_data,
  input  logic        core_done,
  input  logic [31:0] core_read_data,
  output logic        core_clk_req
);

  typedef enum logic [2:0] {
    IDLE,
    DECIDE,
    CLEAR,
    REQUEST,
    RELEASE
  } state_t;

  state_t      state;
  state_t      state_next;
  logic [1:0]  open_count;
  logic        ring_open;
  logic        accept;
  logic        held_write;
  logic        held_ack;
  logic [15:0] held_addr;
  logic [31:0] held_data;
  logic [3:0]  hop;
  logic        at_stop;
  logic        forward;
  logic        local_done;
  logic        cross_start;
  logic        cross_done;
  logic        send;
  logic        request;
  logic        acknowledge_ring;
  logic        crossing_next;
  logic        request_core;
  logic        pending;
  logic        acknowledge;
  logic        core_start;
  logic        ring_reset_core_n;
  logic        crossing_reset_n;
  logic [31:0] read_hold;

  // POST-RESET WINDOW
  // Packets sampled at the first three edges with ring_reset_n high are dropped.
  assign ring_open = open_count == 2'd3;

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      open_count <= 2'd0;
    end else if (!ring_open) begin
      open_count <= open_count + 2'd1;
    end
  end

  // HELD PACKET
  assign accept = ring_in_valid && ring_open && state == IDLE;
  assign hop = held_addr[15:12];
  assign at_stop = !held_ack && hop == 4'd0;

  assign forward = state == DECIDE && !at_stop;
  assign local_done = state == DECIDE && at_stop && local_hit;
  assign cross_start = state == DECIDE && at_stop && !local_hit;
  assign cross_done = state == RELEASE && !acknowledge_ring;
  assign send = forward || local_done || cross_done;

  // The held address and data keep no reset, so a ring reset never changes them under a core access.
  always_ff @(posedge ring_clk) begin
    if (accept) begin
      held_write <= ring_in_write;
      held_ack <= ring_in_ack;
      held_addr <= ring_in_addr;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (accept) begin
      held_data <= ring_in_data;
    end else if (state == REQUEST && acknowledge_ring && !held_write) begin
      held_data <= read_hold;
    end
  end

  // CONTROL
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (accept) begin
          state_next = DECIDE;
        end
      end
      DECIDE: begin
        if (cross_start) begin
          state_next = CLEAR;
        end else begin
          state_next = IDLE;
        end
      end
      CLEAR: begin
        if (!acknowledge_ring) begin
          state_next = REQUEST;
        end
      end
      REQUEST: begin
        if (acknowledge_ring) begin
          state_next = RELEASE;
        end
      end
      RELEASE: begin
        if (!acknowledge_ring) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  // LOCAL ACCESS
  assign local_addr = held_addr[11:0];
  assign local_write = local_done && held_write;
  assign local_write_data = held_data;

  // RING OUTPUT
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      ring_out_valid <= 1'b0;
      ring_out_write <= 1'b0;
      ring_out_ack <= 1'b0;
    end else begin
      ring_out_valid <= send;
      if (send) begin
        ring_out_write <= held_write;
        ring_out_ack <= held_ack || at_stop;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (forward && !held_ack) begin
      ring_out_addr <= {hop - 4'd1, held_addr[11:0]};
    end else begin
      ring_out_addr <= held_addr;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (local_done && !held_write) begin
      ring_out_data <= local_read_data;
    end else begin
      ring_out_data <= held_data;
    end
  end

  // RING SIDE OF THE CROSSING
  // The request waits in CLEAR until an acknowledge left over from a reset has fallen.
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      request <= 1'b0;
    end else if (state == CLEAR && !acknowledge_ring) begin
      request <= 1'b1;
    end else if (state == REQUEST && acknowledge_ring) begin
      request <= 1'b0;
    end
  end

  tsf_sync u_acknowledge_sync (
    .clk (ring_clk),
    .d   (acknowledge),
    .q   (acknowledge_ring)
  );

  // The request stays up through a ring reset while the core side still holds its acknowledge.
  assign crossing_next = ring_reset_n && (state_next == CLEAR || state_next == REQUEST || state_next == RELEASE);

  always_ff @(posedge ring_clk) begin
    core_clk_req <= crossing_next || acknowledge_ring;
  end

  // CORE SIDE OF THE CROSSING
  tsf_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_core)
  );

  // The ring reset also clears this half, and no request starts while it lasts.
  // A ring stop can leave its ring reset after the core reset has ended, and
  // until then its request is undefined, so a start taken from it could stay
  // pending with no ring side to finish it.
  tsf_sync u_ring_reset_sync (
    .clk (clk),
    .d   (ring_reset_n),
    .q   (ring_reset_core_n)
  );

  assign crossing_reset_n = reset_n && ring_reset_core_n;
  assign core_start = request_core && !pending && !acknowledge;

  always_ff @(posedge clk) begin
    if (!crossing_reset_n) begin
      core_valid <= 1'b0;
      pending <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      core_valid <= core_start;
      if (core_start) begin
        pending <= 1'b1;
      end else if (core_done) begin
        pending <= 1'b0;
      end
      if (core_done) begin
        acknowledge <= 1'b1;
      end else if (!request_core) begin
        acknowledge <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_done) begin
      read_hold <= core_read_data;
    end
  end

  assign core_write = held_write;
  assign core_addr = held_addr[11:0];
  assign core_write_data = held_data;

  // CHECKS
  done_while_pending: assert property (@(posedge clk) disable iff (!crossing_reset_n) core_done |-> pending);

endmodule
