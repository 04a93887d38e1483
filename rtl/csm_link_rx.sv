// DSI link receiver: packet parser, header ECC, payload CRC-16 and chunk marks.
module csm_link_rx
  import csm_pkg::*;
(
  input  logic          clk,
  input  logic          reset,
  input  logic          scan_en,

  input  logic [31:0]   dsi_data,
  input  logic          dsi_valid,

  input  logic          enable,
  output logic          vss,
  output logic          line_start,
  output logic          line_end,
  input  geometry_t     frame_geometry,
  input  logic [TAG_W-1:0] frame_tag,

  output logic          out_valid,
  output deskew_entry_t out_entry,

  output logic          ecc_fixed,
  output logic          ecc_fatal,
  output logic          crc_error,
  output logic          chunk_error,
  output logic          in_sync
);

  // CRC-16 STEPS
  // Bytes enter least significant bit first, so the register shifts right and
  // the polynomial 0x1021 appears reflected.
  function automatic logic [15:0] crc_byte(input logic [15:0] crc_in, input logic [7:0] data);
    logic [15:0] value;
    value = crc_in;
    for (int i = 0; i < 8; i++) begin
      value = (value[0] ^ data[i]) ? (value >> 1) ^ 16'h8408 : value >> 1;
    end
    return value;
  endfunction

  function automatic logic [15:0] crc_zeros(input logic [15:0] crc_in, input int bytes);
    logic [15:0] value;
    value = crc_in;
    for (int i = 0; i < bytes; i++) begin
      value = crc_byte(value, 8'h00);
    end
    return value;
  endfunction

  function automatic logic [15:0] crc_term(input logic [31:0] data);
    logic [15:0] value;
    value = 16'h0000;
    for (int i = 0; i < 4; i++) begin
      value = crc_byte(value, data[8*i +: 8]);
    end
    return value;
  endfunction

  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  // PIN REGISTERS
  // No clock gate here, so these flops get the same clock arrival as the other
  // port registers of the block.
  logic [31:0] pin_data;
  logic        pin_valid;

  always_ff @(posedge clk) begin
    pin_data <= dsi_data;
    pin_valid <= dsi_valid;
  end

  // WINDOW
  // The last three bytes of the previous valid word stay ahead of the current
  // word, so a header across a word boundary or a gap is seen whole.
  logic        window_valid;
  logic        window_filled;                // a word arrived since reset
  logic        window_prev_ok;               // window_prev holds stream bytes
  logic [31:0] window_word;
  logic [23:0] window_prev;
  logic        window_clk;

  csm_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (pin_valid || reset_q),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    window_word <= pin_data;
    window_prev <= window_word[31:8];
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      window_valid <= 1'b0;
      window_filled <= 1'b0;
      window_prev_ok <= 1'b0;
    end else begin
      window_valid <= pin_valid;
      if (pin_valid) begin
        window_filled <= 1'b1;
        window_prev_ok <= window_filled;
      end
    end
  end

  // HEADER SYNDROMES
  // Each byte of the word is checked as the possible last byte of a header,
  // so the parse loop only picks one of four prepared results.
  // The column of data bit i sits in bits 6i+5 to 6i, so D23 comes first.
  localparam logic [143:0] ECC_COLUMN = {
    6'h3B, 6'h37, 6'h2F, 6'h1F, 6'h38, 6'h34, 6'h32, 6'h31,
    6'h2C, 6'h2A, 6'h29, 6'h26, 6'h25, 6'h23, 6'h1C, 6'h1A,
    6'h19, 6'h16, 6'h15, 6'h13, 6'h0E, 6'h0D, 6'h0B, 6'h07
  };

  logic [55:0]     window_stream;
  logic [3:0][5:0] window_syndrome;

  assign window_stream = {window_word, window_prev};

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      window_syndrome[p] = window_stream[8*p + 24 +: 6];
      for (int i = 0; i < 24; i++) begin
        window_syndrome[p] = window_syndrome[p] ^ (window_stream[8*p + i] ? ECC_COLUMN[6*i +: 6] : 6'h00);
      end
    end
  end

  logic            check_valid;
  logic            check_prev_ok;
  logic [31:0]     check_word;
  logic [23:0]     check_prev;
  logic [3:0][5:0] check_syndrome;
  logic            check_clk;

  csm_clock_gate u_check_gate (
    .clk         (clk),
    .enable      (window_valid || reset_q),
    .test_enable (scan_en),
    .gated_clk   (check_clk)
  );

  always_ff @(posedge check_clk) begin
    check_prev_ok <= window_prev_ok;
    check_word <= window_word;
    check_prev <= window_prev;
    check_syndrome <= window_syndrome;
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= window_valid;
    end
  end

  // HEADER DECODE
  logic [47:0]      stream;
  logic [3:0]       word_zero;
  logic [3:0][23:0] header_data;
  logic [3:0]       header_fixed;
  logic [3:0]       header_fatal;
  logic [3:0]       header_vss;
  logic [3:0][16:0] header_next;
  logic [3:0][3:0]  header_near;

  assign stream = {check_word[23:0], check_prev};

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      word_zero[b] = check_word[8*b +: 8] == 8'h00;
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_position
    logic [5:0]  syndrome;
    logic [23:0] flip;
    logic        parity_error;
    logic        long_packet;
    logic [16:0] length;
    logic [16:0] next_raw;
    logic [1:0]  pad_start;
    logic        pad;

    assign syndrome = check_syndrome[p];

    always_comb begin
      for (int i = 0; i < 24; i++) begin
        flip[i] = syndrome == ECC_COLUMN[6*i +: 6];
      end
    end

    assign parity_error = syndrome != 6'h00 && (syndrome & (syndrome - 6'h01)) == 6'h00;
    assign header_data[p] = stream[8*p +: 24] ^ flip;
    assign header_fixed[p] = flip != 24'd0 || parity_error;
    assign header_fatal[p] = syndrome != 6'h00 && !header_fixed[p];

    // Search ignores bytes from before reset.
    assign header_vss[p] = syndrome == 6'h00 && stream[8*p +: 8] == {2'b00, DT_VSS} && (p == 3 || check_prev_ok);

    // Packet length
    assign long_packet = header_data[p][3:0] >= 4'h9;
    assign length = long_packet ? 17'(header_data[p][23:8]) + 17'd2 : 17'd0;
    assign next_raw = length + 17'(p);

    // Padding can start in this word only after a short header, or after the
    // checksum of an empty long packet whose header ends at byte 0.
    assign pad_start = long_packet ? 2'd3 : 2'(p + 1);
    assign pad = (long_packet ? p == 0 && header_data[p][23:8] == 16'h0000 : p < 3) && word_zero[pad_start];

    assign header_next[p] = pad ? 17'd3 : next_raw;
    assign header_near[p] = next_raw > 17'd15 ? 4'd15 : next_raw[3:0];
  end

  logic             decode_valid;
  logic [31:0]      decode_word;
  logic [3:0]       decode_zero;
  logic [3:0][23:0] decode_data;
  logic [3:0]       decode_fixed;
  logic [3:0]       decode_fatal;
  logic [3:0]       decode_vss;
  logic [3:0][16:0] decode_next;
  logic [3:0][3:0]  decode_near;
  logic             decode_clk;

  csm_clock_gate u_decode_gate (
    .clk         (clk),
    .enable      (check_valid || reset_q),
    .test_enable (scan_en),
    .gated_clk   (decode_clk)
  );

  always_ff @(posedge decode_clk) begin
    decode_word <= check_word;
    decode_zero <= word_zero;
    decode_data <= header_data;
    decode_fixed <= header_fixed;
    decode_fatal <= header_fatal;
    decode_vss <= header_vss;
    decode_next <= header_next;
    decode_near <= header_near;
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      decode_valid <= 1'b0;
    end else begin
      decode_valid <= check_valid;
    end
  end

  // PARSE LOOP
  // remain counts the bytes from the start of the current word to the last
  // byte of the next header. While it is below 4 a header ends in this word.
  logic [16:0] remain;
  logic        synced;
  logic [16:0] remain_next;
  logic        synced_next;
  logic        at_header;
  logic        near_header;
  logic [1:0]  pad_byte;
  logic        search_found;
  logic [1:0]  search_end;
  logic [1:0]  header_end;
  logic        header_seen;

  always_comb begin
    search_found = 1'b0;
    search_end = 2'd3;
    for (int p = 3; p >= 0; p--) begin
      if (decode_vss[p]) begin
        search_found = 1'b1;
        search_end = 2'(p);
      end
    end
  end

  assign at_header = remain[16:2] == 15'd0;
  assign near_header = remain[16:2] == 15'd1 && remain[1:0] != 2'd3;
  assign pad_byte = remain[1:0] + 2'd1;
  assign header_end = synced ? remain[1:0] : search_end;

  always_comb begin
    remain_next = remain - 17'd4;
    synced_next = synced;
    header_seen = 1'b0;
    if (!synced) begin
      if (search_found) begin
        remain_next = decode_next[search_end];
        synced_next = 1'b1;
        header_seen = 1'b1;
      end
    end else if (at_header) begin
      if (remain[1:0] == 2'd3 && decode_zero[0]) begin
        remain_next = 17'd3;
      end else begin
        remain_next = decode_next[remain[1:0]];
        synced_next = !decode_fatal[remain[1:0]];
        header_seen = 1'b1;
      end
    end else if (near_header && decode_zero[pad_byte]) begin
      remain_next = 17'd3;
    end
  end

  logic parse_clk;

  csm_clock_gate u_parse_gate (
    .clk         (clk),
    .enable      (decode_valid || reset_q),
    .test_enable (scan_en),
    .gated_clk   (parse_clk)
  );

  always_ff @(posedge parse_clk) begin
    remain <= remain_next;
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      synced <= 1'b0;
    end else if (decode_valid) begin
      synced <= synced_next;
    end
  end

  assign in_sync = synced;

  // HEADER EVENTS
  // A header found by search is a clean VSS, so its fields need no selection.
  logic        event_valid;
  logic [31:0] event_word;
  logic        event_header;                 // a header ends in this word
  logic [1:0]  event_end;                    // at this byte
  logic        event_fixed;
  logic        event_fatal;
  logic        event_parsed;                 // bytes up to the header follow remain
  logic [23:0] event_data;
  logic [3:0]  event_old;                    // remain before the word, at most 15
  logic [3:0]  event_new;                    // remain after the header, at most 15

  always_ff @(posedge parse_clk) begin
    event_word <= decode_word;
    event_header <= header_seen;
    event_end <= header_end;
    event_fixed <= synced && header_seen && decode_fixed[remain[1:0]];
    event_fatal <= synced && header_seen && decode_fatal[remain[1:0]];
    event_parsed <= synced;
    event_data <= synced ? decode_data[remain[1:0]] : {16'h0000, 2'b00, DT_VSS};
    event_old <= remain[16:4] != 13'd0 ? 4'd15 : remain[3:0];
    event_new <= decode_near[header_end];
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      event_valid <= 1'b0;
    end else begin
      event_valid <= decode_valid;
    end
  end

  // BYTE ROLES
  // A byte's distance to the last byte of the next header gives its role:
  // 6 or more is payload, 5 and 4 are the checksum, 3 to 0 are header bytes.
  logic        event_new_packet;
  logic        event_channel_zero;
  logic        event_long;
  logic [3:0]  payload;
  logic [3:0]  checksum_low;
  logic [3:0]  checksum_high;
  logic [2:0]  payload_count;
  logic [1:0]  payload_first;
  logic [1:0]  payload_last;
  logic [31:0] payload_data;
  logic [31:0] payload_aligned;

  assign event_new_packet = event_header && !event_fatal;
  assign event_channel_zero = event_data[7:6] == 2'd0;
  assign event_long = event_data[3:0] >= 4'h9;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      if (event_header && 2'(b) > event_end) begin
        payload[b] = event_new_packet && event_new >= 4'(b + 2);
        checksum_low[b] = event_new_packet && event_new == 4'(b + 1);
        checksum_high[b] = event_new_packet && event_new == 4'(b);
      end else begin
        payload[b] = !event_header && event_parsed && event_old >= 4'(b + 6);
        checksum_low[b] = !event_header && event_parsed && event_old == 4'(b + 5);
        checksum_high[b] = !event_header && event_parsed && event_old == 4'(b + 4);
      end
    end
  end

  always_comb begin
    payload_count = 3'd0;
    payload_first = 2'd3;
    payload_last = 2'd0;
    for (int b = 3; b >= 0; b--) begin
      payload_count = payload_count + 3'(payload[b]);
      payload_first = payload[b] ? 2'(b) : payload_first;
    end
    for (int b = 0; b < 4; b++) begin
      payload_last = payload[b] ? 2'(b) : payload_last;
    end
    for (int b = 0; b < 4; b++) begin
      payload_data[8*b +: 8] = payload[b] ? event_word[8*b +: 8] : 8'h00;
    end
  end

  // The payload bytes are moved up to end at byte 3. Leading zero bytes leave a
  // cleared CRC register unchanged, so one data term serves every count.
  assign payload_aligned = payload_data << {~payload_last, 3'b000};

  logic        role_valid;
  logic [31:0] role_word;
  logic [3:0]  role_payload;
  logic [2:0]  role_count;
  logic [1:0]  role_first;
  logic [31:0] role_aligned;
  logic [3:0]  role_low;
  logic [3:0]  role_high;
  logic [15:0] role_length;
  logic        role_new_packet;
  logic        role_checked;                 // long packet of channel 0
  logic        role_start;
  logic        role_stop;
  logic        role_fatal;
  logic        role_hss;
  logic        role_compressed;
  logic        role_clk;

  csm_clock_gate u_role_gate (
    .clk         (clk),
    .enable      (event_valid || reset_q),
    .test_enable (scan_en),
    .gated_clk   (role_clk)
  );

  always_ff @(posedge role_clk) begin
    role_word <= event_word;
    role_payload <= payload;
    role_first <= payload_first;
    role_aligned <= payload_aligned;
    role_length <= event_data[23:8];
    role_checked <= event_long && event_channel_zero;
  end

  // Event flags and counts are cleared in cycles without a word, so the loops
  // below need no enable of their own.
  logic vss_seen;

  assign vss_seen = event_new_packet && event_channel_zero && event_data[5:0] == DT_VSS;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      role_valid <= 1'b0;
      role_count <= 3'd0;
      role_low <= 4'd0;
      role_high <= 4'd0;
      role_new_packet <= 1'b0;
      role_start <= 1'b0;
      role_stop <= 1'b0;
      role_fatal <= 1'b0;
      role_hss <= 1'b0;
      role_compressed <= 1'b0;
      ecc_fixed <= 1'b0;
      ecc_fatal <= 1'b0;
    end else begin
      role_valid <= event_valid;
      role_count <= event_valid ? payload_count : 3'd0;
      role_low <= event_valid ? checksum_low : 4'd0;
      role_high <= event_valid ? checksum_high : 4'd0;
      role_new_packet <= event_valid && event_new_packet;
      role_start <= event_valid && vss_seen && enable;
      role_stop <= event_valid && vss_seen && !enable;
      role_fatal <= event_valid && event_fatal;
      role_hss <= event_valid && event_new_packet && event_channel_zero && event_data[5:0] == DT_HSS;
      role_compressed <= event_valid && event_new_packet && event_channel_zero && event_data[5:0] == DT_COMPRESSED;
      ecc_fixed <= event_valid && event_fixed;
      ecc_fatal <= event_valid && event_fatal;
    end
  end

  assign vss = role_start;
  assign line_start = role_hss;

  // FRAME GEOMETRY
  // The geometry is valid only in the cycle of vss, which is the cycle in
  // which the VSS word reaches the chunk stage.
  logic [LEN_W-1:0]   chunk_bytes;
  logic [SLICE_W-1:0] last_slice;
  logic               geometry_loaded;
  logic [14:0]        chunk_triple;
  logic [14:0]        chunk_quintuple;
  logic [14:0]        chunk_septuple;
  logic               geometry_clk;
  logic               multiple_clk;

  csm_clock_gate u_geometry_gate (
    .clk         (clk),
    .enable      (role_start || reset_q),
    .test_enable (scan_en),
    .gated_clk   (geometry_clk)
  );

  always_ff @(posedge geometry_clk) begin
    chunk_bytes <= frame_geometry.chunk_bytes;
    last_slice <= frame_geometry.last_slice;
  end

  csm_clock_gate u_multiple_gate (
    .clk         (clk),
    .enable      (geometry_loaded || reset_q),
    .test_enable (scan_en),
    .gated_clk   (multiple_clk)
  );

  always_ff @(posedge multiple_clk) begin
    chunk_triple <= 15'(chunk_bytes) + {1'b0, chunk_bytes, 1'b0};
    chunk_quintuple <= 15'(chunk_bytes) + {chunk_bytes, 2'b00};
    chunk_septuple <= {chunk_bytes, 2'b00} + {1'b0, chunk_bytes, 1'b0} + 15'(chunk_bytes);
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      geometry_loaded <= 1'b0;
    end else begin
      geometry_loaded <= role_start;
    end
  end

  // CHUNK CHECKS
  // A line holds at most eight chunks, so a word count above eight chunks is
  // refused at the header even when it is a multiple.
  logic framing;
  logic line_open;                           // an HSS arrived in this frame
  logic line_full;                           // the line's last slice has ended
  logic packet_chunked;
  logic packet_checked;
  logic framing_word;
  logic length_multiple;
  logic length_error;
  logic chunked_word;

  assign framing_word = role_start || (framing && !role_stop && !role_fatal);

  assign length_multiple = role_length == 16'd0
    || role_length == 16'(chunk_bytes)
    || role_length == {2'b00, chunk_bytes, 1'b0}
    || role_length == {1'b0, chunk_triple}
    || role_length == {1'b0, chunk_bytes, 2'b00}
    || role_length == {1'b0, chunk_quintuple}
    || role_length == {chunk_triple, 1'b0}
    || role_length == {1'b0, chunk_septuple}
    || role_length == {chunk_bytes, 3'b000};

  assign length_error = role_compressed && framing_word && (!length_multiple || (role_length != 16'd0 && !line_open));
  assign chunked_word = role_new_packet ? role_compressed && framing_word && !length_error : packet_chunked;

  // CHUNK LOOP
  logic [LEN_W-1:0]   chunk_left;
  logic [LEN_W-1:0]   left_start;
  logic [LEN_W-1:0]   left_next;
  logic               chunk_ends;
  logic [1:0]         end_byte;
  logic               slice_overflow;
  logic               emit;
  logic               error;
  logic [LINE_W-1:0]  line;
  logic [SLICE_W-1:0] slice;
  logic [LINE_W-1:0]  line_next;
  logic [SLICE_W-1:0] slice_next;
  logic               framing_next;
  logic               cut;                   // the frame ends here on this link, short

  assign left_start = role_compressed ? chunk_bytes : chunk_left;
  assign chunk_ends = role_count != 3'd0 && left_start <= LEN_W'(role_count);
  assign end_byte = chunk_ends ? role_first + 2'(left_start) - 2'd1 : 2'd0;
  assign left_next = left_start - LEN_W'(role_count) + (chunk_ends ? chunk_bytes : '0);

  assign slice_overflow = (line_full && role_count != 3'd0)
    || (chunk_ends && LEN_W'(role_count) > left_start && slice == last_slice);

  assign emit = chunked_word && role_count != 3'd0 && !slice_overflow;
  assign error = length_error || (chunked_word && slice_overflow);
  assign framing_next = framing_word && !error;
  assign cut = error || (framing && role_fatal);

  always_comb begin
    line_next = line;
    slice_next = slice;
    if (role_start) begin
      line_next = '1;
      slice_next = '0;
    end else if (role_hss) begin
      line_next = line + 1'b1;
      slice_next = '0;
    end else if (chunked_word && chunk_ends) begin
      slice_next = slice + 1'b1;
    end
  end

  // CHECKSUM LOOP
  // A new packet starts from the preset, whose shifted values are constants.
  logic [15:0] crc;
  logic [15:0] crc_shifted;
  logic [15:0] payload_term;
  logic [15:0] crc_next;
  logic [15:0] received;
  logic        checked_word;
  logic        crc_check;

  assign payload_term = crc_term(role_aligned);

  always_comb begin
    case (role_count)
      3'd1: crc_shifted = role_new_packet ? crc_zeros(16'hFFFF, 1) : crc_zeros(crc, 1);
      3'd2: crc_shifted = role_new_packet ? crc_zeros(16'hFFFF, 2) : crc_zeros(crc, 2);
      3'd3: crc_shifted = role_new_packet ? crc_zeros(16'hFFFF, 3) : crc_zeros(crc, 3);
      3'd4: crc_shifted = role_new_packet ? crc_zeros(16'hFFFF, 4) : crc_zeros(crc, 4);
      default: crc_shifted = role_new_packet ? 16'hFFFF : crc;
    endcase
  end

  assign crc_next = crc_shifted ^ payload_term;
  assign checked_word = role_new_packet ? role_checked : packet_checked;

  logic state_clk;

  csm_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (role_valid || reset_q),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  always_ff @(posedge state_clk) begin
    chunk_left <= left_next;
    line <= line_next;
    slice <= slice_next;
    crc <= crc_next;
    for (int b = 0; b < 4; b++) begin
      if (role_low[b]) begin
        received[7:0] <= role_word[8*b +: 8];
      end
      if (role_high[b]) begin
        received[15:8] <= role_word[8*b +: 8];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      framing <= 1'b0;
      line_open <= 1'b0;
      line_full <= 1'b0;
      packet_chunked <= 1'b0;
      packet_checked <= 1'b0;
      crc_check <= 1'b0;
      crc_error <= 1'b0;
      chunk_error <= 1'b0;
      line_end <= 1'b0;
    end else begin
      framing <= framing_next;
      if (role_start) begin
        line_open <= 1'b0;
        line_full <= 1'b0;
      end else if (role_hss) begin
        line_open <= 1'b1;
        line_full <= 1'b0;
      end else if (chunked_word && chunk_ends && slice == last_slice) begin
        line_full <= 1'b1;
      end
      packet_chunked <= chunked_word && framing_next;
      if (role_new_packet) begin
        packet_checked <= role_checked;
      end
      crc_check <= role_high != 4'd0 && checked_word;
      crc_error <= crc_check && crc != received;
      chunk_error <= error;
      line_end <= emit && chunk_ends && slice == last_slice;
    end
  end

  // DESKEW ENTRY
  // A chunk error, or an uncorrectable header that sends the receiver back
  // to Search, ends the frame on this link with an error mark, which carries
  // no payload. The mark's slice is 1 after an uncorrectable header, whose
  // chunks the merge then reports as lost.
  deskew_entry_t entry_next;
  logic          out_clk;

  always_comb begin
    entry_next = '0;
    if (role_start) begin
      entry_next.side.frame = 1'b1;
      entry_next.side.tag = frame_tag;
      entry_next.data = 32'(frame_geometry);
    end else if (cut) begin
      entry_next.side.error = 1'b1;
      entry_next.side.slice = SLICE_W'(!error);
    end else begin
      entry_next.side.byte_valid = role_payload;
      entry_next.side.chunk_end = chunk_ends;
      entry_next.side.end_byte = end_byte;
      entry_next.side.line = line;
      entry_next.side.slice = slice;
      entry_next.data = role_word;
    end
  end

  csm_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (emit || role_start || cut || reset_q),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_entry <= entry_next;
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= emit || role_start || cut;
    end
  end

endmodule
