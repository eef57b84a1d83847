module l1d_tag_victim
  import l1d_pkg::*;
(
  input  logic [33:0]     rdata [WAYS],
  input  logic [31:0]     line_tag,
  input  logic [WAYS-1:0] way_disable,
  input  logic [2:0]      lru,

  output logic            present,
  output logic            present_shared,
  output logic [1:0]      present_way,
  output logic [1:0]      way,
  output logic [31:0]     old_tag,
  output logic [1:0]      old_state
);

  logic [WAYS-1:0] valid;
  logic [WAYS-1:0] match;
  logic [WAYS-1:0] free;
  logic [WAYS-1:0] enabled;
  logic            pair;
  logic            lru_half;
  logic [1:0]      lru_way;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      valid[w] = (rdata[w][33:32] != STATE_INVALID);
      match[w] = valid[w] && (rdata[w][31:0] == line_tag);
    end
  end

  assign present = |match;
  assign enabled = ~way_disable;
  assign free = ~valid & enabled;

  // way and state of the line itself, for a state upgrade
  always_comb begin
    present_shared = 1'b0;
    present_way = 2'd0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (match[w]) begin
        present_shared = (rdata[w][33:32] == STATE_SHARED);
        present_way = 2'(w);
      end
    end
  end

  // Pseudo-LRU among the enabled ways. A pair with one enabled way takes it
  // without reading its bit.
  always_comb begin
    if (enabled[1:0] == 2'b00) begin
      pair = 1'b1;
    end else if (enabled[3:2] == 2'b00) begin
      pair = 1'b0;
    end else begin
      pair = lru[0];
    end
    if (pair) begin
      lru_half = (enabled[3:2] == 2'b11) ? lru[2] : enabled[3];
    end else begin
      lru_half = (enabled[1:0] == 2'b11) ? lru[1] : enabled[1];
    end
    lru_way = {pair, lru_half};
  end

  // first invalid enabled way
  always_comb begin
    way = lru_way;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (free[w]) begin
        way = 2'(w);
      end
    end
  end

  assign old_tag = rdata[way][31:0];
  assign old_state = rdata[way][33:32];

endmodule
