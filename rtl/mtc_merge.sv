// Sorted four-way event merge

module mtc_merge (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             open,
  input  logic [15:0]      period,
  input  logic [3:0]       head_valid,
  input  logic [3:0][27:0] head_data,
  output logic [3:0]       pop,
  output logic             out_valid,
  output logic             out_event,
  output logic             out_marker,
  output logic             out_frame_end,
  output logic [26:0]      out_data,
  input  logic             out_take,
  output logic             marker_sent,
  input  logic             readout_done
);

  localparam int STREAMS = 4;

  logic [STREAMS-1:0][13:0] stamp;
  logic [STREAMS-1:0][10:0] pixel;
  logic [STREAMS-1:0]       photon;
  logic [STREAMS-1:0]       last;

  logic                     aligned;
  logic [STREAMS-1:0]       discard;
  logic [STREAMS-1:0]       ended;
  logic [13:0]              frame_stamp;
  logic [15:0]              frame_count;
  logic [15:0]              frame_count_next;
  logic                     marker_pending;
  logic                     waiting;

  logic                     accept;
  logic                     run;
  logic                     send_marker;
  logic                     compare_heads;
  logic                     heads_match;
  logic [STREAMS-1:0][STREAMS-1:0] lags;
  logic [STREAMS-1:0]       older;
  logic [STREAMS-1:0]       contender;
  logic [STREAMS-1:0]       empty_end;
  logic [STREAMS-1:0]       dropped;
  logic [STREAMS-1:0]       unknown;
  logic [STREAMS-1:0][STREAMS-1:0] precedes;
  logic [STREAMS-1:0]       win;
  logic                     select;
  logic [STREAMS-1:0]       ended_next;
  logic                     frame_done;
  logic [STREAMS-1:0][12:0] chosen;
  logic [12:0]              selected_word;

  // Split the head words
  for (genvar g = 0; g < STREAMS; g++) begin : gen_head
    assign stamp[g] = head_data[g][13:0];
    assign pixel[g] = head_data[g][24:14];
    assign photon[g] = head_data[g][26:25] != 2'd0;
    assign last[g] = head_data[g][27];
    assign chosen[g] = win[g] ? head_data[g][26:14] : 13'd0;
  end

  assign accept = !out_valid | out_take;
  assign run = open & aligned & !marker_pending & !waiting & accept;
  assign send_marker = open & aligned & marker_pending & accept;

  // Compare stamps while aligning
  assign compare_heads = open & !aligned & (discard == '0) & (head_valid == '1);
  assign heads_match = (stamp[0] == stamp[1]) & (stamp[0] == stamp[2]) & (stamp[0] == stamp[3]);

  // Find stamps that lag another head by 1 to 8191 frames
  for (genvar g = 0; g < STREAMS; g++) begin : gen_age
    for (genvar h = 0; h < STREAMS; h++) begin : gen_pair
      if (g < h) begin : gen_compare
        logic [13:0] distance;
        assign distance = stamp[h] - stamp[g];
        assign lags[g][h] = !distance[13] & (distance[12:0] != 13'd0);
        assign lags[h][g] = distance[13] & (distance[12:0] != 13'd0);
      end else if (g == h) begin : gen_self
        assign lags[g][h] = 1'b0;
      end
    end
    assign older[g] = lags[g] != '0;
  end

  // Classify the heads of streams still in the frame
  assign contender = ~ended & head_valid & photon;
  assign empty_end = ~ended & head_valid & ~photon & last;
  assign dropped = ~ended & head_valid & ~photon & ~last;
  assign unknown = ~ended & (~head_valid | dropped);

  // Order by pixel, then by stream
  for (genvar g = 0; g < STREAMS; g++) begin : gen_order
    for (genvar h = 0; h < STREAMS; h++) begin : gen_pair
      if (g < h) begin : gen_compare
        assign precedes[g][h] = pixel[g] <= pixel[h];
        assign precedes[h][g] = pixel[g] > pixel[h];
      end else if (g == h) begin : gen_self
        assign precedes[g][h] = 1'b1;
      end
    end
    assign win[g] = contender[g] & ((precedes[g] | ~contender) == '1);
  end

  assign select = run & (unknown == '0) & (contender != '0);

  // Consume the chosen event and every no-photon word
  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      if (!aligned) begin
        pop[s] = open & discard[s] & head_valid[s];
      end else begin
        pop[s] = (run & (empty_end[s] | dropped[s])) | (select & win[s]);
      end
    end
  end

  assign ended_next = ended | (pop & last);
  assign frame_done = run & (ended_next == '1);
  assign frame_count_next = frame_count + 16'd1;

  assign selected_word = chosen[0] | chosen[1] | chosen[2] | chosen[3];

  // Align the streams
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned <= 1'b0;
      discard <= '1;
    end else if (!open) begin
      aligned <= 1'b0;
      discard <= '1;
    end else if (!aligned) begin
      for (int s = 0; s < STREAMS; s++) begin
        if (compare_heads) begin
          discard[s] <= !heads_match & older[s];
        end else if (head_valid[s] && last[s]) begin
          discard[s] <= 1'b0;
        end
      end
      aligned <= compare_heads & heads_match;
    end
  end

  // Track frames and periods
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ended <= '0;
      frame_stamp <= '0;
      frame_count <= '0;
      marker_pending <= 1'b0;
      waiting <= 1'b0;
      marker_sent <= 1'b0;
    end else if (!open) begin
      ended <= '0;
      frame_count <= '0;
      marker_pending <= 1'b0;
      waiting <= 1'b0;
      marker_sent <= 1'b0;
    end else begin
      marker_sent <= send_marker;
      if (compare_heads) begin
        frame_stamp <= stamp[0];
      end
      if (frame_done) begin
        ended <= '0;
        frame_stamp <= frame_stamp + 14'd1;
        if (frame_count_next == period) begin
          frame_count <= '0;
          marker_pending <= 1'b1;
        end else begin
          frame_count <= frame_count_next;
        end
      end else if (run) begin
        ended <= ended_next;
      end
      if (send_marker) begin
        marker_pending <= 1'b0;
        waiting <= 1'b1;
      end else if (readout_done) begin
        waiting <= 1'b0;
      end
    end
  end

  // Register the bus entry, with the frame's stamp on every entry so that a frame end always carries it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_event <= 1'b0;
      out_marker <= 1'b0;
      out_frame_end <= 1'b0;
      out_data <= '0;
    end else if (!open) begin
      out_valid <= 1'b0;
    end else if (accept) begin
      out_valid <= select | frame_done | send_marker;
      out_event <= select;
      out_marker <= send_marker;
      out_frame_end <= frame_done;
      out_data[26:14] <= selected_word;
      out_data[13:0] <= frame_stamp;
    end
  end

endmodule
