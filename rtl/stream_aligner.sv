// Stream aligner

module stream_aligner #(
  parameter int SLICE_BITS = 32,
  localparam int WINDOW_BITS = SLICE_BITS + 117
) (
  input  logic                   clk,
  input  logic                   stream_clk,
  input  logic                   rst_n,
  input  logic                   release_n,
  input  logic                   scan_en,

  input  logic [63:0]            stream_data,
  input  logic                   stream_frame,
  input  logic                   stream_valid,
  output logic                   stream_ready,

  input  logic                   active,
  input  logic                   activate,
  input  logic                   stop,
  input  logic                   hold_frame,
  input  logic                   flush,
  input  logic                   enable,
  output logic                   word_valid,
  output logic                   word_frame,
  output logic                   word_enabled,
  output logic                   word_cut,
  output logic                   word_kept,

  output logic                   issue_valid,
  input  logic                   issue_ready,
  output logic [0:WINDOW_BITS-1] issue_window,
  output logic [7:0]             issue_bits,
  output logic [5:0]             issue_boundary,
  output logic [2:0]             issue_frames,
  output logic [7:0]             issue_tag,
  output logic [3:0]             issue_sequence,
  output logic [8:0]             fill_position,
  input  logic [8:0]             loop_base,
  input  logic [3:0]             loop_sequence
);

  // Slice starts share this many low zero bits in the ring
  localparam int STEP_LOG = (SLICE_BITS % 64 == 0) ? 6 :
                            (SLICE_BITS % 32 == 0) ? 5 :
                            (SLICE_BITS % 16 == 0) ? 4 :
                            (SLICE_BITS % 8 == 0)  ? 3 :
                            (SLICE_BITS % 4 == 0)  ? 2 :
                            (SLICE_BITS % 2 == 0)  ? 1 : 0;

  // Input register and skid buffer
  logic [63:0] main_data;
  logic        main_frame;
  logic        main_enabled;
  logic        main_valid;
  logic [63:0] skid_data;
  logic        skid_frame;
  logic        skid_enabled;
  logic        skid_valid;
  logic        main_cut;
  logic        skid_cut;
  logic        skid_split;
  logic        accept;
  logic        take;
  logic        ring_room;
  logic        store;

  assign accept = stream_valid & stream_ready;
  assign word_valid = main_valid;
  assign word_frame = main_frame;
  assign word_enabled = main_enabled;
  assign word_cut = main_cut;

  // Store the word while decoding, drop it while disabled. Each word
  // follows the enable that it was taken with, so words taken before a
  // disable are still stored and decoded, and words taken after it never.
  // A stop keeps the words that were taken before the disable: all enabled
  // words while ENABLE is clear, and the cut ones when the stop comes as a
  // waiting frame word starts its event after ENABLE was set again.
  logic [1:0] keep;

  assign store = main_valid & main_enabled & (active | activate | keep != 0) & ring_room & ~flush;
  assign word_kept = store | (keep != 0);
  assign take = store | (main_valid & ~hold_frame & (~main_enabled | (~active & ~activate & keep == 0)));

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      keep <= '0;
    end else if (stop) begin
      keep <= 2'(main_valid & main_enabled & (main_cut | ~enable))
              + 2'(skid_valid & skid_enabled & (skid_cut | ~enable) & ~skid_split) - 2'(store);
    end else if (store && keep != 0) begin
      keep <= keep - 2'd1;
    end
  end

  // Clear the ready register with the synchronizer's second stage, which is
  // released one edge ahead of the logic's reset, so that the port takes its
  // first word at the edge where the logic leaves reset.
  logic skid_next;

  assign skid_next = skid_valid ? ~(take || !main_valid) : (accept && main_valid && !take);

  always_ff @(posedge clk or negedge release_n) begin
    if (!release_n) begin
      stream_ready <= 1'b0;
    end else begin
      stream_ready <= ~skid_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (take || !main_valid) begin
        main_valid <= skid_valid | accept;
      end
      skid_valid <= skid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (take || !main_valid) begin
      if (skid_valid) begin
        main_data    <= skid_data;
        main_frame   <= skid_frame;
        main_enabled <= skid_enabled;
      end else begin
        main_data    <= stream_data;
        main_frame   <= stream_frame;
        main_enabled <= enable;
      end
    end
    if (accept && main_valid && !take && !skid_valid) begin
      skid_data    <= stream_data;
      skid_frame   <= stream_frame;
      skid_enabled <= enable;
    end
  end

  // A waiting word is cut when ENABLE is clear in a cycle after the one
  // that took it. A word that enters the skid buffer behind a cut word was
  // taken after that disable, so a stop leaves it for the next enable.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_cut   <= 1'b0;
      skid_cut   <= 1'b0;
      skid_split <= 1'b0;
    end else begin
      if (take || !main_valid) begin
        main_cut <= skid_valid & (skid_cut | ~enable);
      end else begin
        main_cut <= main_cut | ~enable;
      end
      if (accept && main_valid && !take && !skid_valid) begin
        skid_cut   <= 1'b0;
        skid_split <= main_cut;
      end else begin
        skid_cut <= skid_cut | ~enable;
      end
    end
  end

  // Ring of four words, each slot on its own clock gate
  logic [3:0]  word_count;
  logic [8:0]  issue_position;
  logic [3:0]  slice_number;
  logic [63:0] slot_data [4];
  logic [3:0]  slot_frame;
  logic [3:0]  slot_enable;
  logic [3:0]  slot_clk;
  logic [63:0] load_data;

  // Zero the slots in reset, so that nothing unknown reaches the speculator.
  assign load_data = rst_n ? main_data : 64'd0;

  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    assign slot_enable[slot] = ~rst_n | (store & (word_count[1:0] == slot));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_enable[slot]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[slot])
    );

    logic [63:0] kept_data;
    logic        kept_frame;

    always_ff @(posedge slot_clk[slot]) begin
      kept_data  <= load_data;
      kept_frame <= rst_n & main_frame;
    end

    assign slot_data[slot] = kept_data;
    assign slot_frame[slot] = kept_frame;
  end

  // Occupancy from the word count and the issue position
  logic [2:0] words_used;
  logic [8:0] present;

  assign words_used = 3'(word_count[2:0] - issue_position[8:6]);
  assign ring_room = (words_used < 3'd4);
  assign fill_position = {word_count[2:0], 6'd0};

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      word_count <= '0;
    end else if (store) begin
      word_count <= word_count + 4'd1;
    end
  end

  // Mark the slot that the next word is stored in, when the ring has room
  // for it from the present issue position. The issue position only moves
  // forward, so the ring never has less room than this mark shows.
  logic [3:0] next_count;
  logic [3:0] open_slot;

  assign next_count = 4'(word_count + 4'(store));

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 4; slot++) begin
      open_slot[slot] <= rst_n && !flush && (next_count[1:0] == 2'(slot))
                         && (3'(next_count[2:0] - issue_position[8:6]) < 3'd4);
    end
  end

  // Count the word that is stored in this cycle as present, so that the
  // window shows it from the input register and the aligner adds no cycle
  logic       shown;
  logic [3:0] visible_count;

  assign shown = store && (open_slot != 0);
  assign visible_count = 4'(word_count + 4'(shown));
  assign present = 9'({visible_count[2:0], 6'd0} - issue_position);

  // Slice that goes out in this cycle: the issue position, or the slice
  // after it once a partial slice went out with new words
  logic       ahead;
  logic [8:0] next_position;
  logic [3:0] next_number;
  logic [8:0] base;
  logic [8:0] base_present;

  assign base = ahead ? next_position : issue_position;
  assign base_present = 9'({visible_count[2:0], 6'd0} - base);

  // Window at the slice
  logic [0:255]                 ring;
  logic [0:255+WINDOW_BITS]     doubled;
  logic [7:0]                   ring_start;
  logic [63:0]                  ring_data [4];
  logic [3:0]                   ring_frame;

  // Take the open slot from the input register. Its bits lie past the
  // present ones unless the word is stored in this cycle.
  for (genvar slot = 0; slot < 4; slot++) begin : g_ring
    assign ring_data[slot] = open_slot[slot] ? main_data : slot_data[slot];
    assign ring_frame[slot] = open_slot[slot] ? main_frame : slot_frame[slot];
    assign ring[slot*64 +: 64] = ring_data[slot];
  end

  assign doubled = {ring, ring[0:WINDOW_BITS-1]};
  assign ring_start = base[7:0] & ~8'((1 << STEP_LOG) - 1);

  // Cut the window from a bit-reversed copy, for the reason given in the
  // region extractor
  logic [255+WINDOW_BITS:0] doubled_reversed;
  logic [WINDOW_BITS-1:0]   window_reversed;

  assign doubled_reversed = {<<{doubled}};
  assign window_reversed = doubled_reversed[ring_start +: WINDOW_BITS];
  assign issue_window = {<<{window_reversed}};

  // Word boundaries inside the window
  logic [5:0] boundary;
  logic [2:0] first_word;

  assign boundary = 6'(7'd64 - {1'b0, base[5:0]});
  assign first_word = 3'(base[8:6] + (base[5:0] != 0));

  for (genvar index = 0; index < 3; index++) begin : g_boundary
    logic [8:0] position;
    logic [1:0] slot;
    assign position = 9'(boundary) + 9'(64 * index);
    assign slot = 2'(first_word + 3'(index));
    assign issue_frames[index] = (position < 9'(WINDOW_BITS)) && (position < base_present)
                                 && ring_frame[slot];
  end

  assign issue_boundary = boundary;
  assign issue_tag = ring_data[2'(first_word)][63:56];
  assign issue_bits = (base_present > 9'(WINDOW_BITS)) ? 8'(WINDOW_BITS) : base_present[7:0];
  assign issue_sequence = ahead ? next_number : slice_number;
  assign issue_valid = (base_present != 0) & ~flush;

  // Count a slice whose frame start lies within its last 8 bits as whole,
  // because the tag then ends at the slice end and the present bits decide
  // every entry that starts in the slice
  logic tag_ends;
  logic whole;

  assign tag_ends = issue_frames[0] && (boundary >= 6'(SLICE_BITS - 8)) && (boundary < 6'(SLICE_BITS));
  assign whole = (present >= 9'(WINDOW_BITS)) || tag_ends;

  // Advance once a slice went out whole. Skip to the loop's head slice when
  // the loop has already passed a partial one.
  logic [8:0] loop_lead;
  logic       jump;
  logic       issued;
  logic       advance;

  assign loop_lead = 9'(loop_base - issue_position);
  assign jump = (loop_lead != 0) && !loop_lead[8];
  assign issued = issue_valid && issue_ready;
  assign advance = issued && !ahead && whole;

  always_ff @(posedge stream_clk) begin
    if (!rst_n || flush) begin
      issue_position <= '0;
      next_position  <= 9'(SLICE_BITS);
      slice_number   <= '0;
      next_number    <= 4'd1;
    end else if (jump) begin
      issue_position <= loop_base;
      next_position  <= 9'(loop_base + 9'(SLICE_BITS));
      slice_number   <= loop_sequence;
      next_number    <= 4'(loop_sequence + 4'd1);
    end else if (advance) begin
      issue_position <= next_position;
      next_position  <= 9'(next_position + 9'(SLICE_BITS));
      slice_number   <= next_number;
      next_number    <= 4'(next_number + 4'd1);
    end
  end

  // Send the following slice once after a partial one that carried new
  // words, so that the loop finds it when it runs past the partial one.
  logic [3:0] ahead_words;

  always_ff @(posedge stream_clk) begin
    if (!rst_n || flush) begin
      ahead       <= 1'b0;
      ahead_words <= '0;
    end else if (jump) begin
      ahead <= 1'b0;
    end else if (ahead) begin
      if (issued) begin
        ahead       <= 1'b0;
        ahead_words <= visible_count;
      end
    end else begin
      ahead <= issued && !whole && (present > 9'(SLICE_BITS))
               && (visible_count != ahead_words);
    end
  end

endmodule
