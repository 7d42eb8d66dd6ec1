`timescale 1ns/1ps
// Testbench package: memory image, reference warp and shared scoreboard state
package fwu_tb_pkg;

  localparam int KIND_FEATURE = 0;
  localparam int KIND_BACKWARD = 1;
  localparam int KIND_CONFIDENCE = 2;

  localparam int CHANNELS = 64;

  typedef struct {
    int          width;
    int          height;
    logic [39:0] feat_base;
    logic [39:0] bflow_base;
    logic [39:0] conf_base;
    logic [15:0] alpha;
    logic [31:0] beta;
    int          reserve;
    int          data_id;
    bit          backward_wild;
    bit          backward_zero;
    bit          backward_small;
    int          smooth_ox;
    int          smooth_kxx;
    int          smooth_kxy;
    int          smooth_oy;
    int          smooth_kyx;
    int          smooth_kyy;
    int          first_pixel;
    int          pixel_count;
    int          clamped_count;
    int          tile_count;
  } frame_t;

  typedef struct {
    int           frame;
    int           x;
    int           y;
    logic [31:0]  flow;
    logic [511:0] data;
    logic [7:0]   confidence;
    bit           occluded;
    bit           clamped;
    logic [3:0]   needed;
    logic [63:0]  tiles;
  } pixel_t;

  // Frames and pixels of the whole run, indexed by frame serial and pixel store index
  frame_t frames[$];
  pixel_t pixels[$];

  // Tiles each frame needs, and the bursts the bench has seen for them
  bit     tile_needed[longint];
  int     tile_requests[longint];
  longint fill_last_beat[longint];

  // Memory knobs
  int     memory_latency = 20;
  int     arready_gap_percent = 0;
  int     rvalid_gap_percent = 0;
  int     error_kind[$];
  logic [1:0] error_response[$];
  bit     golden_bursts_only = 0;
  int     golden_burst_index[longint];

  // Memory state seen by the bench
  int     outstanding_bursts = 0;
  int     fills_completed = 0;
  longint last_fill_first_ar = 0;
  longint fill_first_ar[longint];
  longint fill_start_key[$];
  longint fill_start_cycle[$];
  longint fill_end_key[$];
  longint fill_end_cycle[$];
  longint fill_first_beat_cycle[$];
  int     error_beats_sent = 0;
  int     head_burst_beats = 0;
  int     head_burst_beat = 0;

  longint cycle = 0;
  int     error_count = 0;

  // Refill-queue flags of the cache controller, counted only when fwu_tb_queue_cover is built in
  bit     internal_cover = 0;
  longint queue_full_cycles = 0;
  longint demand_wait_cycles = 0;
  int     demand_wait_events = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic longint tile_key(int serial, int tile_x, int tile_y);
    return (longint'(serial) << 16) | (longint'(tile_y) << 8) | longint'(tile_x);
  endfunction

  // Memory image

  // The helpers below take the frame by value and stay out of line, so that the bench compiles quickly
  function automatic logic [31:0] mix32(logic [31:0] value);
    /*verilator no_inline_task*/
    logic [31:0] v;
    v = value;
    v = v ^ (v >> 16);
    v = v * 32'h7FEB352D;
    v = v ^ (v >> 15);
    v = v * 32'h846CA68B;
    v = v ^ (v >> 16);
    return v;
  endfunction

  function automatic logic [31:0] content_hash(int data_id, int kind, int x, int y, int channel);
    /*verilator no_inline_task*/
    logic [31:0] key;
    key = 32'(data_id) * 32'h9E3779B1 + 32'(kind) * 32'h85EBCA77 + 32'(x) * 32'hC2B2AE3D
        + 32'(y) * 32'h27D4EB2F + 32'(channel) * 32'h165667B1;
    return mix32(key);
  endfunction

  function automatic int feature(frame_t f, int x, int y, int channel);
    /*verilator no_inline_task*/
    logic [31:0] hashed;
    hashed = content_hash(f.data_id, KIND_FEATURE, x, y, channel);
    return int'($signed(hashed[7:0]));
  endfunction

  function automatic int smooth_flow(frame_t f, int x, int y, int component);
    /*verilator no_inline_task*/
    if (component == 0) begin
      return f.smooth_ox + f.smooth_kxx * x + f.smooth_kxy * y;
    end
    return f.smooth_oy + f.smooth_kyx * x + f.smooth_kyy * y;
  endfunction

  // One pixel in 32 carries up to 32 px of noise, so that some samples come out occluded
  function automatic int backward(frame_t f, int x, int y, int component);
    /*verilator no_inline_task*/
    logic [31:0] hashed;
    int noise;
    int value;
    if (f.backward_zero) return 0;
    hashed = content_hash(f.data_id, KIND_BACKWARD, x, y, component);
    if (f.backward_small) return int'(hashed[1:0]) - 2;
    if (f.backward_wild) begin
      return int'($signed(hashed[15:0]));
    end
    if (hashed[31:27] == 0) begin
      noise = int'($signed(hashed[11:0]));
    end else begin
      noise = int'(hashed[4:0]) - 16;
    end
    value = noise - smooth_flow(f, x, y, component);
    if (value > 32767) begin
      value = 32767;
    end
    if (value < -32768) begin
      value = -32768;
    end
    return value;
  endfunction

  function automatic logic [7:0] confidence(frame_t f, int x, int y);
    /*verilator no_inline_task*/
    logic [31:0] hashed;
    hashed = content_hash(f.data_id, KIND_CONFIDENCE, x, y, 0);
    return hashed[7:0];
  endfunction

  // Byte of a tile in memory, from its offset inside the tile
  function automatic logic [7:0] tile_byte(frame_t f, int kind, int tile_x, int tile_y, int offset);
    /*verilator no_inline_task*/
    int x;
    int y;
    int channel;
    int quad;
    int bank;
    logic [15:0] value;
    case (kind)
      KIND_FEATURE: begin
        y = offset >> 9;
        x = ((offset >> 7) & 3) * 2 + ((offset >> 4) & 1);
        channel = ((offset >> 5) & 3) * 16 + (offset & 15);
        return 8'(feature(f, tile_x * 8 + x, tile_y * 8 + y, channel));
      end
      KIND_BACKWARD: begin
        quad = offset >> 4;
        bank = (offset >> 2) & 3;
        x = 2 * (quad & 3) + (bank & 1);
        y = 2 * (quad >> 2) + (bank >> 1);
        value = 16'(backward(f, tile_x * 8 + x, tile_y * 8 + y, (offset >> 1) & 1));
        return (offset & 1) ? value[15:8] : value[7:0];
      end
      default: begin
        return confidence(f, tile_x * 8 + (offset & 7), tile_y * 8 + (offset >> 3));
      end
    endcase
  endfunction

  // Reference warp

  function automatic pixel_t warp_pixel(frame_t f, int serial, int x, int y, logic [31:0] flow);
    /*verilator no_inline_task*/
    pixel_t p;
    longint fx;
    longint fy;
    longint px;
    longint py;
    longint max_x;
    longint max_y;
    int x0;
    int y0;
    int ax;
    int ay;
    int weight [4];
    int nx [4];
    int ny [4];
    longint total;
    longint bx;
    longint by;
    longint sx;
    longint sy;
    longint forward_backward;
    longint magnitudes;
    longint threshold;
    int nearest;
    int value;

    p.frame = serial;
    p.x = x;
    p.y = y;
    p.flow = flow;
    fx = longint'($signed(flow[15:0]));
    fy = longint'($signed(flow[31:16]));

    // position and clamp
    px = longint'(x) * 64 + fx;
    py = longint'(y) * 64 + fy;
    max_x = longint'(f.width - 1) * 64;
    max_y = longint'(f.height - 1) * 64;
    p.clamped = (px < 0) || (px > max_x) || (py < 0) || (py > max_y);
    if (px < 0) px = 0;
    if (px > max_x) px = max_x;
    if (py < 0) py = 0;
    if (py > max_y) py = max_y;
    x0 = int'(px >> 6);
    y0 = int'(py >> 6);
    ax = int'(px & 63);
    ay = int'(py & 63);

    // weights and needed neighbors
    weight[0] = (64 - ax) * (64 - ay);
    weight[1] = ax * (64 - ay);
    weight[2] = (64 - ax) * ay;
    weight[3] = ax * ay;
    p.tiles = '0;
    for (int n = 0; n < 4; n++) begin
      nx[n] = x0 + (n & 1);
      ny[n] = y0 + (n >> 1);
      p.needed[n] = weight[n] != 0;
      if (p.needed[n]) begin
        p.tiles[16*n +: 16] = {8'(ny[n] >> 3), 8'(nx[n] >> 3)};
      end
    end

    // backward flow and occlusion
    total = 0;
    for (int n = 0; n < 4; n++) begin
      if (p.needed[n]) total += longint'(weight[n]) * backward(f, nx[n], ny[n], 0);
    end
    bx = (total + 2048) >>> 12;
    total = 0;
    for (int n = 0; n < 4; n++) begin
      if (p.needed[n]) total += longint'(weight[n]) * backward(f, nx[n], ny[n], 1);
    end
    by = (total + 2048) >>> 12;
    sx = fx + bx;
    sy = fy + by;
    forward_backward = sx * sx + sy * sy;
    magnitudes = fx * fx + fy * fy + bx * bx + by * by;
    threshold = ((longint'({48'b0, f.alpha}) * magnitudes) >>> 16) + longint'({32'b0, f.beta});
    p.occluded = forward_backward > threshold;

    // confidence of the nearest pixel
    nearest = (ay >= 32 ? 2 : 0) + (ax >= 32 ? 1 : 0);
    p.confidence = p.occluded ? 8'd0 : confidence(f, nx[nearest], ny[nearest]);

    // features
    p.data = '0;
    if (!p.occluded) begin
      for (int c = 0; c < CHANNELS; c++) begin
        total = 0;
        for (int n = 0; n < 4; n++) begin
          if (p.needed[n]) total += longint'(weight[n]) * feature(f, nx[n], ny[n], c);
        end
        value = int'((total + 2048) >>> 12);
        p.data[8*c +: 8] = 8'(value);
      end
    end
    return p;
  endfunction

  // Flow fields

  function automatic logic [31:0] pack_flow(int fx, int fy);
    /*verilator no_inline_task*/
    if (fx > 32767) fx = 32767;
    if (fx < -32768) fx = -32768;
    if (fy > 32767) fy = 32767;
    if (fy < -32768) fy = -32768;
    return {16'(fy), 16'(fx)};
  endfunction

  localparam int MODE_SMOOTH = 0;
  localparam int MODE_BORDER = 1;
  localparam int MODE_WILD = 2;
  localparam int MODE_MIXED = 3;

  function automatic int random_between(int low, int high);
    /*verilator no_inline_task*/
    return low + int'($urandom_range(high - low));
  endfunction

  function automatic int past_edge();
    /*verilator no_inline_task*/
    case ($urandom_range(3))
      0: return 0;
      1: return 64 * random_between(1, 20);
      2: return random_between(1, 2000);
      default: return -random_between(1, 63);
    endcase
  endfunction

  function automatic logic [31:0] field_flow(frame_t f, int mode, int x, int y, int jitter_low, int jitter_high);
    /*verilator no_inline_task*/
    int fx;
    int fy;
    int width;
    int height;
    int choice;
    width = f.width;
    height = f.height;
    fx = smooth_flow(f, x, y, 0) + random_between(jitter_low, jitter_high);
    fy = smooth_flow(f, x, y, 1) + random_between(jitter_low, jitter_high);
    choice = $urandom_range(15);
    if (mode == MODE_MIXED) mode = (choice < 8) ? MODE_SMOOTH : (choice < 14) ? MODE_BORDER : MODE_WILD;
    case (mode)
      MODE_BORDER: begin
        if (x < 3) fx = -64 * x - past_edge();
        if (x >= width - 3) fx = 64 * (width - 1 - x) + past_edge();
        if (y < 3) fy = -64 * y - past_edge();
        if (y >= height - 3) fy = 64 * (height - 1 - y) + past_edge();
        if (choice == 0) fx = random_between(-32768, 32767);
        if (choice == 1) fy = random_between(-32768, 32767);
        if (choice == 2) begin
          fx = fx & ~63;
          fy = fy & ~63;
        end
      end
      MODE_WILD: begin
        fx = random_between(-32768, 32767);
        fy = random_between(-32768, 32767);
      end
      default: begin
        if (choice == 3) fx = fx & ~63;
        if (choice == 4) fy = fy & ~63;
        if (choice == 5) fx = (fx & ~63) | 32;
      end
    endcase
    return pack_flow(fx, fy);
  endfunction

  // Frame store

  // Registers a frame's configuration and returns its serial; flows are added with add_pixel
  function automatic int new_frame(int width, int height, int data_id);
    frame_t f;
    int serial;
    serial = frames.size();
    f.width = width;
    f.height = height;
    f.data_id = data_id;
    f.backward_wild = 0;
    f.backward_zero = 0;
    f.backward_small = 0;
    f.smooth_ox = 0;
    f.smooth_kxx = 0;
    f.smooth_kxy = 0;
    f.smooth_oy = 0;
    f.smooth_kyx = 0;
    f.smooth_kyy = 0;
    f.alpha = 16'h8000;
    f.beta = 32'd8192;
    f.reserve = 4;

    // Each frame owns four values of the high address byte, which leaves room for carries
    f.feat_base = {8'(4 * (serial + 1)), 32'h0000_0000} + {8'h0, 2'b00, 30'($urandom) & 30'h3FFF_F000};
    f.bflow_base = {8'(4 * (serial + 1)), 32'h8000_0000} + {8'h0, 2'b00, 30'($urandom) & 30'h3EFF_FF00};
    f.conf_base = {8'(4 * (serial + 1)), 32'hC000_0000} + {8'h0, 2'b00, 30'($urandom) & 30'h3EFF_FFC0};
    f.first_pixel = pixels.size();
    f.pixel_count = 0;
    f.clamped_count = 0;
    f.tile_count = 0;
    frames.push_back(f);
    return serial;
  endfunction

  function automatic void add_pixel(int serial, int x, int y, logic [31:0] flow);
    pixel_t p;
    longint key;
    p = warp_pixel(frames[serial], serial, x, y, flow);
    pixels.push_back(p);
    frames[serial].pixel_count++;
    if (p.clamped) frames[serial].clamped_count++;
    for (int n = 0; n < 4; n++) begin
      if (p.needed[n]) begin
        key = tile_key(serial, int'(p.tiles[16*n +: 8]), int'(p.tiles[16*n+8 +: 8]));
        if (!tile_needed.exists(key)) begin
          tile_needed[key] = 1;
          frames[serial].tile_count++;
        end
      end
    end
  endfunction

  // Pixel of the frame's tile order at a given index
  function automatic void tile_order_pixel(int width, int height, int index, output int x, output int y);
    /*verilator no_inline_task*/
    int tiles_x;
    int tile;
    int tile_x;
    int tile_y;
    int tile_width;
    int tile_height;
    int rest;
    tiles_x = (width + 7) / 8;
    rest = index;
    tile = 0;
    forever begin
      tile_x = tile % tiles_x;
      tile_y = tile / tiles_x;
      tile_width = (tile_x * 8 + 8 <= width) ? 8 : width - tile_x * 8;
      tile_height = (tile_y * 8 + 8 <= height) ? 8 : height - tile_y * 8;
      if (rest < tile_width * tile_height) break;
      rest -= tile_width * tile_height;
      tile++;
    end
    x = tile_x * 8 + rest % tile_width;
    y = tile_y * 8 + rest / tile_width;
  endfunction

endpackage
