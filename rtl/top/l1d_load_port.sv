module l1d_load_port (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 enable,

  // request port
  input  logic                 req_valid,
  output logic                 req_ready,
  input  logic [45:5]          req_addr,

  // store buffer slots and the store port's input
  input  logic [3:0]           store_valid,
  input  logic [3:0][45:5]     store_addr,
  input  logic [3:0]           store_push,
  input  logic [3:0]           store_pop,
  input  logic [45:5]          store_in_addr,

  // request to u_tag
  output logic                 tag_valid,
  input  logic                 tag_ready,
  output logic [45:5]          tag_addr,

  // lookup result from u_tag
  input  logic                 lk_valid,
  input  logic                 lk_hit,
  input  logic [1:0]           lk_way,
  input  logic [1:0]           lk_state,

  // result buses of the four banks
  input  logic [3:0][255:0]    res_data,
  input  logic [3:0]           res_err,

  // return port
  output logic                 ret_valid,
  input  logic                 ret_ready,
  output logic [255:0]         ret_data,
  output logic                 ret_hit,
  output logic [1:0]           ret_way,
  output logic [1:0]           ret_state,
  output logic                 ret_err,

  output logic                 returned
);

  localparam int CREDITS = 8;
  localparam int RETURN_W = 262;

  logic                accept;
  logic                ret_fire;
  logic [3:0]          outstanding;
  logic [3:0]          outstanding_next;
  logic                credit_ok;
  logic                lookup_valid1;
  logic                lookup_valid2;
  logic [4:0]          lookup1;
  logic [4:0]          lookup2;
  logic [255:0]        merged_data;
  logic                merged_err;
  logic [RETURN_W-1:0] ret_entry;
  logic                out_free;
  logic                request_valid;
  logic                request_valid_next;
  logic [3:0]          request_match;
  logic [3:0]          request_match_next;
  logic                skid_valid;
  logic                skid_valid_next;
  logic [45:5]         skid_addr;
  logic [3:0]          skid_match;
  logic [3:0]          skid_match_next;
  logic                incoming_equal;
  logic [3:0]          incoming_match;

  assign accept = req_valid & req_ready;
  assign ret_fire = ret_valid & ret_ready;

  // credits, counted between the request and return handshakes
  assign outstanding_next = outstanding + 4'(accept) - 4'(ret_fire);
  assign credit_ok = enable & (outstanding_next < 4'(CREDITS));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
      returned <= 1'b0;
    end else begin
      outstanding <= outstanding_next;
      returned <= ret_fire;
    end
  end

  // store order
  // A load is held here until every store to its half-line taken at the same
  // edge or earlier has been granted. Passing the store to u_tag is not
  // enough, because a store queued there behind another store does not yet
  // compete with loads. A match bit names a store slot and clears at its pop.
  assign incoming_equal = req_addr == store_in_addr;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      incoming_match[i] = (store_valid[i] & !store_pop[i] & (req_addr == store_addr[i])) |
                          (store_push[i] & incoming_equal);
    end
  end

  // request register and skid entry
  assign out_free = !request_valid | (tag_valid & tag_ready);
  assign skid_valid_next = !out_free & (skid_valid | accept);
  assign request_valid_next = !out_free | skid_valid | accept;

  always_comb begin
    if (!out_free) begin
      request_match_next = request_match & ~store_pop;
    end else if (skid_valid) begin
      request_match_next = skid_match & ~store_pop;
    end else begin
      request_match_next = incoming_match;
    end
  end

  assign skid_match_next = skid_valid ? skid_match & ~store_pop : incoming_match;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_match <= '0;
      skid_valid <= 1'b0;
      skid_match <= '0;
      tag_valid <= 1'b0;
      req_ready <= 1'b0;
    end else begin
      request_valid <= request_valid_next;
      request_match <= request_match_next;
      skid_valid <= skid_valid_next;
      skid_match <= skid_match_next;
      tag_valid <= request_valid_next & ~|request_match_next;
      req_ready <= credit_ok & !skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      tag_addr <= skid_valid ? skid_addr : req_addr;
    end
    if (!skid_valid) begin
      skid_addr <= req_addr;
    end
  end

  // lookup result, delayed to the bank result
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid1 <= 1'b0;
      lookup_valid2 <= 1'b0;
    end else begin
      lookup_valid1 <= lk_valid;
      lookup_valid2 <= lookup_valid1;
    end
  end

  always_ff @(posedge clk) begin
    lookup1 <= {lk_hit, lk_way, lk_state};
    lookup2 <= lookup1;
  end

  // return OR of the banks
  // The two northern and the two southern banks are joined first, each pair
  // kept as a module of its own so that synthesis can't fold the four
  // inputs into one gate. Each pair's gates then sit beside the inner
  // bank's pins, and half as many wires reach the return register in the
  // middle of the west strip, whose vertical tracks overflowed.
  logic [255:0] north_data;
  logic         north_err;
  logic [255:0] south_data;
  logic         south_err;

  (* keep_hierarchy *)
  l1d_return_pair u_north (
    .upper_data (res_data[0]),
    .upper_err  (res_err[0]),
    .lower_data (res_data[1]),
    .lower_err  (res_err[1]),
    .pair_data  (north_data),
    .pair_err   (north_err)
  );

  (* keep_hierarchy *)
  l1d_return_pair u_south (
    .upper_data (res_data[2]),
    .upper_err  (res_err[2]),
    .lower_data (res_data[3]),
    .lower_err  (res_err[3]),
    .pair_data  (south_data),
    .pair_err   (south_err)
  );

  assign merged_data = north_data | south_data;
  assign merged_err = north_err | south_err;

  // return queue, captured at edge 6
  bypass_queue #(
    .WIDTH  (RETURN_W),
    .DEPTH  (CREDITS),
    .COPIES (1)
  ) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (lookup_valid2),
    .in_data   ({merged_err, lookup2, merged_data}),
    .out_valid (ret_valid),
    .out_ready (ret_ready),
    .out_data  (ret_entry)
  );

  assign ret_data = ret_entry[255:0];
  assign ret_state = ret_entry[257:256];
  assign ret_way = ret_entry[259:258];
  assign ret_hit = ret_entry[260];
  assign ret_err = ret_entry[261];

endmodule
