`timescale 1ns/1ps
// AXI4 read slave with the tile memory image and the refill request checks
module fwu_tb_memory
  import fwu_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         checks_enabled,
  input  logic         arvalid,
  output logic         arready,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  output logic         rvalid,
  input  logic         rready,
  output logic [255:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic [1:0]   rkind
);

  typedef struct {
    int          serial;
    int          kind;
    int          tile_x;
    int          tile_y;
    int          offset;
    int          order;
    int          beats;
    longint      ready_cycle;
  } burst_t;

  typedef struct {
    longint      key;
    int          next_order;
  } fill_t;

  localparam real DRIVE = 0.05;

  localparam int ORDER_KIND [14] = '{KIND_BACKWARD, KIND_FEATURE, KIND_BACKWARD, KIND_FEATURE,
                                     KIND_BACKWARD, KIND_FEATURE, KIND_BACKWARD, KIND_FEATURE,
                                     KIND_CONFIDENCE, KIND_FEATURE, KIND_CONFIDENCE,
                                     KIND_FEATURE, KIND_FEATURE, KIND_FEATURE};
  localparam int ORDER_INDEX [14] = '{0, 0, 1, 1, 2, 2, 3, 3, 0, 4, 1, 5, 6, 7};

  burst_t bursts[$];
  fill_t  fills[$];
  int     beat_in_burst = 0;
  logic   ar_pending = 0;
  logic [39:0] ar_pending_address = '0;
  logic [7:0]  ar_pending_length = '0;

  // Address decode against every frame's three windows
  function automatic bit decode(logic [39:0] address, output int serial, output int kind,
                                output int tile_x, output int tile_y, output int offset);
    logic [39:0] delta;
    for (int s = frames.size() - 1; s >= 0; s--) begin
      delta = address - frames[s].feat_base;
      if (delta < 40'h0_1000_0000) begin
        serial = s;
        kind = KIND_FEATURE;
        tile_y = int'(delta[27:20]);
        tile_x = int'(delta[19:12]);
        offset = int'(delta[11:0]);
        return 1;
      end
      delta = address - frames[s].bflow_base;
      if (delta < 40'h0_0100_0000) begin
        serial = s;
        kind = KIND_BACKWARD;
        tile_y = int'(delta[23:16]);
        tile_x = int'(delta[15:8]);
        offset = int'(delta[7:0]);
        return 1;
      end
      delta = address - frames[s].conf_base;
      if (delta < 40'h0_0040_0000) begin
        serial = s;
        kind = KIND_CONFIDENCE;
        tile_y = int'(delta[21:14]);
        tile_x = int'(delta[13:6]);
        offset = int'(delta[5:0]);
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic int order_of(int kind, int offset, output int length);
    int index;
    case (kind)
      KIND_BACKWARD: begin
        length = 1;
        if (offset % 64 != 0) return -1;
        index = offset / 64;
      end
      KIND_FEATURE: begin
        length = 15;
        if (offset % 512 != 0) return -1;
        index = offset / 512;
      end
      default: begin
        length = 0;
        if (offset % 32 != 0 || offset >= 64) return -1;
        index = offset / 32;
      end
    endcase
    for (int order = 0; order < 14; order++) begin
      if (ORDER_KIND[order] == kind && ORDER_INDEX[order] == index) return order;
    end
    return -1;
  endfunction

  // Checks one accepted AR and queues its burst
  function automatic void accept_request(logic [39:0] address, logic [7:0] length, logic [2:0] size,
                                         logic [1:0] burst_type);
    burst_t b;
    int serial;
    int kind;
    int tile_x;
    int tile_y;
    int offset;
    int expected_length;
    int order;
    int fill;
    longint key;

    if (size != 3'd5) fail($sformatf("AR %010h: arsize %0d, expected 5", address, size));
    if (burst_type != 2'b01) fail($sformatf("AR %010h: arburst %0d, expected INCR", address, burst_type));
    if (outstanding_bursts >= 8) fail($sformatf("AR %010h: a ninth burst outstanding", address));

    b.beats = int'(length) + 1;
    b.ready_cycle = cycle + memory_latency;
    b.serial = -1;
    b.order = -1;
    if (!decode(address, serial, kind, tile_x, tile_y, offset)) begin
      fail($sformatf("AR %010h: outside every tile window", address));
    end else begin
      b.serial = serial;
      b.kind = kind;
      b.tile_x = tile_x;
      b.tile_y = tile_y;
      b.offset = offset;
      key = tile_key(serial, tile_x, tile_y);
      order = order_of(kind, offset, expected_length);
      b.order = order;
      if (!tile_needed.exists(key)) begin
        fail($sformatf("AR %010h: tile (%0d,%0d) of frame %0d is not needed by any sample of the frame",
                       address, tile_x, tile_y, serial));
      end
      if (golden_bursts_only && !golden_burst_index.exists({16'b0, length, address})) begin
        fail($sformatf("AR %010h len %0d: not among the model's refill bursts", address, length));
      end
      if (order < 0) begin
        fail($sformatf("AR %010h: offset %0d is no burst start of its tile", address, offset));
      end else if (int'(length) != expected_length) begin
        fail($sformatf("AR %010h: arlen %0d, expected %0d", address, length, expected_length));
      end

      // burst order within the tile
      fill = -1;
      foreach (fills[i]) begin
        if (fills[i].key == key) fill = i;
      end
      if (order == 0) begin
        if (fill >= 0) fail($sformatf("AR %010h: tile (%0d,%0d) requested again before its last burst",
                                      address, tile_x, tile_y));
        fills.push_back('{key: key, next_order: 1});
        if (!fill_first_ar.exists(key)) fill_first_ar[key] = cycle;
        fill_start_key.push_back(key);
        fill_start_cycle.push_back(cycle);
        last_fill_first_ar = cycle;
        if (tile_requests.exists(key)) tile_requests[key]++;
        else tile_requests[key] = 1;
      end else if (order > 0) begin
        if (fill < 0 || fills[fill].next_order != order) begin
          fail($sformatf("AR %010h: burst %0d of tile (%0d,%0d) out of order", address, order,
                         tile_x, tile_y));
        end else if (order == 13) begin
          fills.delete(fill);
        end else begin
          fills[fill].next_order++;
        end
      end
    end
    bursts.push_back(b);
    outstanding_bursts++;
  endfunction

  function automatic logic [255:0] beat_data(burst_t b, int beat);
    logic [255:0] data;
    data = '0;
    if (b.serial < 0) return data;
    for (int i = 0; i < 32; i++) begin
      data[8*i +: 8] = tile_byte(frames[b.serial], b.kind, b.tile_x, b.tile_y, b.offset + 32 * beat + i);
    end
    return data;
  endfunction

  function automatic logic [1:0] beat_response(int kind);
    logic [1:0] response;
    response = 2'b00;
    if (error_kind.size() > 0 && error_kind[0] == kind) begin
      response = error_response[0];
      void'(error_kind.pop_front());
      void'(error_response.pop_front());
      error_beats_sent++;
    end
    return response;
  endfunction

  initial begin
    arready = 0;
    rvalid = 0;
    rdata = '0;
    rresp = 0;
    rlast = 0;
    rkind = 0;
  end

  // Inputs as they stand before the next rising edge
  logic        seen_arvalid;
  logic [39:0] seen_araddr;
  logic [7:0]  seen_arlen;
  logic [2:0]  seen_arsize;
  logic [1:0]  seen_arburst;
  logic        seen_rready;

  always @(negedge clk) begin
    seen_arvalid = arvalid;
    seen_araddr = araddr;
    seen_arlen = arlen;
    seen_arsize = arsize;
    seen_arburst = arburst;
    seen_rready = rready;
  end

  always @(posedge clk) begin
    // The NoC port is reset with rst_n and drops every outstanding read
    if (!rst_n) begin
      bursts.delete();
      fills.delete();
      outstanding_bursts = 0;
      fills_completed = 0;
      beat_in_burst = 0;
      ar_pending = 0;
      arready <= #DRIVE 0;
      rvalid <= #DRIVE 0;
      rlast <= #DRIVE 0;
    end else begin
      // address channel
      if (checks_enabled && ar_pending && (!seen_arvalid || seen_araddr != ar_pending_address
                                           || seen_arlen != ar_pending_length)) begin
        fail("AR withdrawn or changed before arready");
      end
      ar_pending = seen_arvalid && !arready;
      ar_pending_address = seen_araddr;
      ar_pending_length = seen_arlen;
      if (seen_arvalid && arready) begin
        accept_request(seen_araddr, seen_arlen, seen_arsize, seen_arburst);
      end
      arready <= #DRIVE ($urandom_range(99) >= arready_gap_percent);

      // read data channel
      if (rvalid && seen_rready) begin
        if (beat_in_burst == 0 && bursts[0].order == 0) fill_first_beat_cycle.push_back(cycle);
        beat_in_burst++;
        if (beat_in_burst == bursts[0].beats) begin
          if (bursts[0].order == 13) begin
            fills_completed++;
            fill_last_beat[tile_key(bursts[0].serial, bursts[0].tile_x, bursts[0].tile_y)] = cycle;
            fill_end_key.push_back(tile_key(bursts[0].serial, bursts[0].tile_x, bursts[0].tile_y));
            fill_end_cycle.push_back(cycle);
          end
          void'(bursts.pop_front());
          outstanding_bursts--;
          beat_in_burst = 0;
        end
      end
      head_burst_beats = bursts.size() > 0 ? bursts[0].beats : 0;
      head_burst_beat = beat_in_burst;
      if (!rvalid || seen_rready) begin
        if (bursts.size() > 0 && bursts[0].ready_cycle <= cycle
            && $urandom_range(99) >= rvalid_gap_percent) begin
          rvalid <= #DRIVE 1;
          rdata <= #DRIVE beat_data(bursts[0], beat_in_burst);
          rresp <= #DRIVE beat_response(bursts[0].kind);
          rlast <= #DRIVE (beat_in_burst == bursts[0].beats - 1);
          rkind <= #DRIVE 2'(bursts[0].kind);
        end else begin
          rvalid <= #DRIVE 0;
          rlast <= #DRIVE 0;
          rdata <= #DRIVE {8{$urandom}};
        end
      end
    end
  end

endmodule
