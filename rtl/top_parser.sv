// Probe beat parser: sample instants, packets and segment writes into the lane queues.
module top_parser
  import convolver_pkg::*;
(
  input  logic                                core_clk,
  input  logic                                core_reset_n,

  // INGEST
  input  logic                                ingest_ready,
  input  logic [97:0]                         beat,
  input  logic                                beat_valid,
  output logic                                beat_taken,

  // INSTANT
  input  logic                                take,
  output logic                                instant_ready,
  output logic [191:0]                        instant,

  // CONFIGURATION
  output logic [CLUSTERS-1:0][DELAY_BITS-1:0] delays,
  output logic [LANES-1:0]                    enables,

  // QUEUES
  input  logic [LANES-1:0][7:0]               free_pointer,
  output logic [LANES-1:0][7:0]               commit_pointer,
  output logic                                queue_write,
  output logic [2:0]                          queue_lane,
  output logic [7:0]                          queue_address,
  output logic [63:0]                         queue_data,

  // STATUS EVENTS
  output logic                                sample_error,
  output logic                                packet_error,
  output logic                                segment_dropped,
  output logic                                clear_status,
  output logic [4+2*LANES:0]                  clear_mask     // sticky bits that a clear names
);

  localparam int ROOM_LIMIT = 256 - SEGMENT_WORDS;

  // HEAD BEAT
  logic [1:0]              head_type;
  logic [95:0]             head_data;
  logic [3:0]              opcode;
  logic [2:0]              header_lane;
  logic [LENGTH_BITS-1:0]  header_length;
  logic                    head_valid;
  logic                    sample_0;
  logic                    sample_1;
  logic                    header;
  logic                    payload;
  logic                    instant_ready_q;

  assign head_type = beat[97:96];
  assign head_data = beat[95:0];
  assign opcode = head_data[95:92];
  assign header_lane = head_data[90:88];
  assign header_length = head_data[LENGTH_BITS-1:0];

  // Nothing is parsed while a complete instant waits, so that packets behind
  // it take effect from the next instant on.
  assign head_valid = beat_valid & ingest_ready & ~instant_ready_q;
  assign sample_0 = head_valid & (head_type == 2'd0);
  assign sample_1 = head_valid & (head_type == 2'd1);
  assign header = head_valid & (head_type == 2'd2);
  assign payload = head_valid & (head_type == 2'd3);

  // INSTANT ASSEMBLY
  logic         sample_0_held_q;
  logic [95:0]  sample_0_q;
  logic [95:0]  sample_1_q;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      instant_ready_q <= 1'b0;
      sample_0_held_q <= 1'b0;
    end else begin
      if (take || !ingest_ready) begin
        instant_ready_q <= 1'b0;
      end else if (sample_1 && sample_0_held_q) begin
        instant_ready_q <= 1'b1;
      end

      if (!ingest_ready) begin
        sample_0_held_q <= 1'b0;
      end else if (sample_0) begin
        sample_0_held_q <= 1'b1;
      end else if (sample_1) begin
        sample_0_held_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (sample_0) begin
      sample_0_q <= head_data;
    end
    if (sample_1) begin
      sample_1_q <= head_data;
    end
  end

  assign instant_ready = instant_ready_q & ingest_ready;
  assign instant = {sample_1_q, sample_0_q};
  assign sample_error = (sample_0 & sample_0_held_q) | (sample_1 & ~sample_0_held_q);

  // PACKETS
  logic [CLUSTERS-1:0][DELAY_BITS-1:0] delays_q;
  logic [LANES-1:0]                    enables_q;
  logic                                known_opcode;

  assign known_opcode = (opcode >= 4'd1) & (opcode <= 4'd4);
  assign clear_status = header & (opcode == 4'd4);

  // A zero mask clears every sticky bit, as before the mask was defined.
  assign clear_mask = (head_data[4+2*LANES:0] == '0) ? '1 : head_data[4+2*LANES:0];

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      delays_q <= '0;
      enables_q <= '0;
    end else if (header) begin
      if (opcode == 4'd1) begin
        for (int c = 0; c < CLUSTERS; c++) begin
          delays_q[c] <= head_data[DELAY_BITS*c +: DELAY_BITS];
        end
      end
      if (opcode == 4'd2) begin
        enables_q <= head_data[LANES-1:0];
      end
    end
  end

  assign delays = delays_q;
  assign enables = enables_q;

  // SEGMENTS
  logic                    segment_open_q;
  logic                    segment_kept_q;     // words are written, not dropped
  logic [2:0]              segment_lane_q;
  logic [5:0]              beats_left_q;
  logic                    odd_beat_q;
  logic                    second_word_q;
  logic [31:0]             carry_q;
  logic [7:0]              shadow_q;
  logic [LANES-1:0][7:0]   commit_q;
  logic [LANES-1:0][7:0]   commit_next;
  logic [LANES-1:0]        room_q;
  logic                    segment_header;
  logic                    segment_accepted;
  logic                    payload_in_segment;
  logic                    payload_hold;
  logic                    payload_pop;
  logic                    last_word;

  assign segment_header = header & (opcode == 4'd3);
  assign segment_accepted = segment_header & (header_length >= LENGTH_BITS'(MIN_LENGTH)) & room_q[header_lane];
  assign payload_in_segment = payload & segment_open_q;

  // The second word of an odd beat needs a cycle of its own, so the beat
  // stays at the FIFO head for one more cycle.
  assign payload_hold = payload_in_segment & odd_beat_q & ~second_word_q;
  assign payload_pop = payload_in_segment & ~payload_hold;
  assign last_word = payload_pop & (beats_left_q == 6'd1);
  assign beat_taken = head_valid & ~payload_hold;

  assign packet_error = (header & ~known_opcode) | (payload & ~segment_open_q);
  assign segment_dropped = (segment_header & ~segment_accepted)
                         | (header & segment_open_q)
                         | (~ingest_ready & segment_open_q);

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      segment_open_q <= 1'b0;
      segment_kept_q <= 1'b0;
      segment_lane_q <= '0;
      beats_left_q <= '0;
      odd_beat_q <= 1'b0;
      second_word_q <= 1'b0;
      shadow_q <= '0;
    end else if (!ingest_ready) begin
      segment_open_q <= 1'b0;
      segment_kept_q <= 1'b0;
      odd_beat_q <= 1'b0;
      second_word_q <= 1'b0;
    end else if (header) begin
      segment_open_q <= segment_header;
      segment_kept_q <= segment_accepted;
      segment_lane_q <= header_lane;
      beats_left_q <= 6'(SEGMENT_BEATS);
      odd_beat_q <= 1'b0;
      second_word_q <= 1'b0;
      shadow_q <= commit_q[header_lane] + 8'd1;
    end else if (payload_in_segment) begin
      if (segment_kept_q) begin
        shadow_q <= shadow_q + 8'd1;
      end
      second_word_q <= payload_hold;
      if (payload_pop) begin
        beats_left_q <= beats_left_q - 6'd1;
        odd_beat_q <= ~odd_beat_q;
      end
      if (last_word) begin
        segment_open_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (payload_pop && !odd_beat_q) begin
      carry_q <= head_data[95:64];
    end
  end

  // COMMIT POINTERS
  always_comb begin
    commit_next = commit_q;
    if (last_word && segment_kept_q) begin
      commit_next[segment_lane_q] = shadow_q + 8'd1;
    end
  end

  // Room is judged against the free pointer of the previous cycle, which
  // only ever understates it.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      commit_q <= '0;
      room_q <= '1;
    end else begin
      commit_q <= commit_next;
      for (int k = 0; k < LANES; k++) begin
        room_q[k] <= 8'(commit_next[k] - free_pointer[k]) <= 8'(ROOM_LIMIT);
      end
    end
  end

  assign commit_pointer = commit_q;

  // QUEUE WRITE
  // The request is registered here and again beside the SRAMs, so the last
  // word of a segment reaches its SRAM two edges after the commit, well before
  // the transfer gets to it. The fields matter only with queue_write, so they
  // load on every packet beat and are chosen by the beat type alone, which
  // keeps the room check off their path.
  logic        write_next;
  logic [2:0]  lane_next;
  logic [7:0]  address_next;
  logic [63:0] data_next;
  logic        queue_write_q;
  logic [2:0]  queue_lane_q;
  logic [7:0]  queue_address_q;
  logic [63:0] queue_data_q;

  assign write_next = segment_accepted | (payload_in_segment & segment_kept_q);

  always_comb begin
    if (head_type == 2'd2) begin
      lane_next = header_lane;
      address_next = commit_q[header_lane];
      data_next = 64'(header_length);
    end else begin
      lane_next = segment_lane_q;
      address_next = shadow_q;
      if (odd_beat_q && !second_word_q) begin
        data_next = {head_data[31:0], carry_q};
      end else if (odd_beat_q) begin
        data_next = head_data[95:32];
      end else begin
        data_next = head_data[63:0];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      queue_write_q <= 1'b0;
    end else begin
      queue_write_q <= write_next;
    end
  end

  always_ff @(posedge core_clk) begin
    if (header || payload) begin
      queue_lane_q <= lane_next;
      queue_address_q <= address_next;
      queue_data_q <= data_next;
    end
  end

  assign queue_write = queue_write_q;
  assign queue_lane = queue_lane_q;
  assign queue_address = queue_address_q;
  assign queue_data = queue_data_q;

endmodule
