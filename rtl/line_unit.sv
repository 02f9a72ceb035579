module line_unit #(
  parameter int LINE = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  sample,
  input  logic         rotation_start,
  input  logic         start,
  input  logic         inverted,
  input  logic [55:0]  delay,
  input  logic [287:0] coefficients,
  input  logic [1:0]   lag_offset,
  input  logic [2:0]   lag_phase,
  input  logic [2:0]   reference_group,
  output logic         reference_valid,
  output logic [15:0]  reference_sample,
  output logic [10:0]  reference_depth,
  output logic         reference_inverted,
  output logic         firing_start,
  output logic         firing_cut,
  output logic         pair_strobe,
  output logic         pair_valid,
  output logic [15:0]  pair_sum,
  output logic [15:0]  pair_diff
);

  logic [7:0][6:0]   group_delay;
  logic [15:1][2:0]  first_index;
  logic [15:1][6:0]  first_delay;
  logic [15:1][2:0]  last_index;
  logic [15:1][6:0]  last_delay;
  logic [11:0]       last_depth;

  logic              line_running;
  logic              line_started;
  logic              firing_inverted;
  logic [2:0]        slot_group;
  logic [2:0]        next_group;
  logic              misaligned;
  logic [2:0]        stream_group;
  logic [11:0]       stream_depth;
  logic [15:0]       stream_sample;
  logic              rotation_end;
  logic              firing_end;

  logic [12:0]       address;
  logic              address_valid;
  logic [3:0]        visible_depth;
  logic [7:0]        write_lane;
  logic [7:0]        lane_clk;
  logic [7:0][7:0][15:0] lanes;
  logic [7:0][15:0]  lane_taps;
  logic [15:0]       oldest;
  logic [15:0]       spill;
  logic [8:0][15:0]  taps;

  logic [10:0]       read_address;
  logic              read_write;
  logic              read_overwrite;
  logic              read_inverted;
  logic              read_last;
  logic              read_rotation_end;
  logic [1:0]        filter_offset;
  logic [3:0]        filter_depth;
  logic [2:0]        forward_match;

  logic [10:0]       fetch_address;
  logic              fetch_write;
  logic              fetch_overwrite;
  logic              fetch_inverted;
  logic              fetch_last;
  logic              fetch_rotation_end;
  logic [2:0]        fetch_match;
  logic [4:0]        forward_select;
  logic [31:0]       bank_data_even;
  logic [31:0]       bank_data_odd;

  logic [10:0]       add_address;
  logic              add_write;
  logic              add_inverted;
  logic              add_last;
  logic              add_rotation_end;
  logic [4:0]        add_select;
  logic [31:0]       read_data_even;
  logic [31:0]       read_data_odd;
  logic [15:0]       filtered;
  logic [31:0]       accumulator;
  logic [15:0]       sum_next;
  logic [15:0]       difference_next;

  logic [10:0]       write_address;
  logic              write_enable;
  logic              write_inverted;
  logic              write_last;
  logic              write_rotation_end;
  logic [31:0]       write_data;
  logic [31:0]       write_data_old;
  logic [31:0]       write_data_oldest;
  logic              hold_clk;

  logic              window_closing;

  // first and last group of the table
  assign group_delay = delay;

  always_comb begin
    for (int group = 0; group < 8; group++) begin
      first_index[8 + group] = 3'(group);
      first_delay[8 + group] = group_delay[group];
      last_index[8 + group] = 3'(group);
      last_delay[8 + group] = group_delay[group];
    end
    // the left child always holds the lower groups
    for (int node = 7; node >= 1; node--) begin
      if (first_delay[2 * node + 1] < first_delay[2 * node]) begin
        first_index[node] = first_index[2 * node + 1];
        first_delay[node] = first_delay[2 * node + 1];
      end else begin
        first_index[node] = first_index[2 * node];
        first_delay[node] = first_delay[2 * node];
      end
      if (last_delay[2 * node + 1] >= last_delay[2 * node]) begin
        last_index[node] = last_index[2 * node + 1];
        last_delay[node] = last_delay[2 * node + 1];
      end else begin
        last_index[node] = last_index[2 * node];
        last_delay[node] = last_delay[2 * node];
      end
    end
  end

  assign last_depth = 12'd2047 + 12'(last_delay[1]);

  // Groups follow the slot of the last grp_start, so slot 0 brings group -LINE mod 8. A start
  // off the rotation boundary moves them, and the running rotation then emits nothing until
  // the line starts again.
  assign slot_group = 3'(8 - LINE);
  assign next_group = rotation_start ? slot_group : stream_group + 3'd1;
  assign misaligned = rotation_start & (stream_group + 3'd1 != slot_group);

  // An idle line has not started since the core reset, and only a first firing starts it.
  // Running and ended lines take any start.
  assign firing_start = start & (line_started | ~inverted);
  assign rotation_end = stream_group == 3'd7;
  assign firing_end = line_running & (next_group == 3'd0) & (stream_depth == last_depth);

  // group of the stream register, cut rotations
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_group <= 3'd0;
      firing_cut <= 1'b0;
    end else begin
      stream_group <= next_group;
      if (firing_start) begin
        firing_cut <= 1'b0;
      end else if (misaligned) begin
        firing_cut <= 1'b1;
      end
    end
  end

  // line state and depth of the stream register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_running <= 1'b0;
      line_started <= 1'b0;
      firing_inverted <= 1'b0;
      stream_depth <= 12'd0;
    end else if (firing_start) begin
      line_running <= 1'b1;
      line_started <= 1'b1;
      firing_inverted <= inverted;
      stream_depth <= 12'd0;
    end else if (firing_end) begin
      line_running <= 1'b0;
    end else if (next_group == 3'd0) begin
      stream_depth <= stream_depth + 12'd1;
    end
  end

  always_ff @(posedge clk) begin
    stream_sample <= sample;
  end

  // reference sample for the estimator
  assign reference_valid = line_running & (stream_group == reference_group) & ~stream_depth[11];
  assign reference_sample = stream_sample;
  assign reference_depth = stream_depth[10:0];
  assign reference_inverted = firing_inverted;

  // coarse-delay address
  assign address = 13'(stream_depth) - 13'(group_delay[stream_group]);
  assign address_valid = line_running & (address[12:11] == 2'b00);

  // History in eight lanes by cycle, so the samples of one lane are eight cycles apart and
  // only the lane written in a cycle is clocked. The lane of a cycle follows a one-hot count,
  // never the group, so the taps stay those of a 65-sample shift register when a start off
  // the rotation boundary moves the groups. The oldest sample h9 is never kept, because the
  // only window that reaches it is lag +8, and there the phase-0 impulse takes h5.
  // Lane 0 follows an empty count rather than lane 7, so a count that scan left with no bit
  // or several bits set is one-hot again within eight cycles, without a core reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_lane <= 8'd1;
    end else begin
      write_lane <= {write_lane[6:0], ~|write_lane[6:0]};
    end
  end

  for (genvar lane = 0; lane < 8; lane++) begin : gen_lane
    clock_gate u_lane_gate (
      .clk       (clk),
      .enable    (write_lane[lane]),
      .scan_en   (scan_en),
      .gated_clk (lane_clk[lane])
    );

    always_ff @(posedge lane_clk[lane]) begin
      lanes[lane] <= {lanes[lane][6:0], stream_sample};
    end
  end

  // h8 leaves the lane as it is written, so it is kept one cycle for the taps
  always_comb begin
    oldest = 16'd0;
    for (int lane = 0; lane < 8; lane++) begin
      oldest = oldest | ({16{write_lane[lane]}} & lanes[lane][7]);
    end
  end

  always_ff @(posedge clk) begin
    spill <= oldest;
  end

  // the lane written at the last edge is the one before write_lane
  always_comb begin
    lane_taps = '0;
    for (int lane = 0; lane < 8; lane++) begin
      lane_taps = lane_taps | ({128{write_lane[(lane + 1) % 8]}} & lanes[lane]);
    end
  end

  always_comb begin
    for (int age = 0; age < 8; age++) begin
      taps[age] = lane_taps[age];
    end
    taps[8] = spill;
  end

  assign visible_depth = (stream_depth > 12'd8) ? 4'd8 : stream_depth[3:0];

  // read stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_write <= 1'b0;
      read_overwrite <= 1'b0;
      read_inverted <= 1'b0;
      read_last <= 1'b0;
      read_rotation_end <= 1'b0;
    end else begin
      read_write <= address_valid;
      read_overwrite <= ~firing_inverted & (stream_group == first_index[1]);
      read_inverted <= line_running & firing_inverted;
      read_last <= line_running & (stream_group == last_index[1]);
      read_rotation_end <= line_running & rotation_end & ~firing_cut;
    end
  end

  always_ff @(posedge clk) begin
    read_address <= address[10:0];
    filter_depth <= visible_depth;
  end

  // The lag is taken while the sample is in the stream register. The estimator loads it six
  // cycles after the port cycle of a window's last reference sample, so samples from five
  // cycles after that one on use it.
  always_ff @(posedge clk) begin
    filter_offset <= lag_offset;
  end

  // The banks hold even and odd addresses. A first firing's first group overwrites, so its
  // read is left out.
  sram_2p_1024x32 u_bank_even (
    .clk           (clk),
    .read_enable   (read_write & ~read_overwrite & ~read_address[0]),
    .read_address  (read_address[10:1]),
    .read_data     (bank_data_even),
    .write_enable  (write_enable & ~write_address[0]),
    .write_address (write_address[10:1]),
    .write_data    (write_data)
  );

  sram_2p_1024x32 u_bank_odd (
    .clk           (clk),
    .read_enable   (read_write & ~read_overwrite & read_address[0]),
    .read_address  (read_address[10:1]),
    .read_data     (bank_data_odd),
    .write_enable  (write_enable & write_address[0]),
    .write_address (write_address[10:1]),
    .write_data    (write_data)
  );

  fractional_delay_filter u_filter (
    .clk          (clk),
    .history      (taps),
    .depth        (filter_depth),
    .offset       (filter_offset),
    .lag_phase    (lag_phase),
    .coefficients (coefficients),
    .filtered     (filtered)
  );

  // The three previous samples have not reached the bank when this one is read. The write of
  // the third falls on the read edge itself, and the macro returns no defined data for it.
  assign forward_match = {
    write_enable & (write_address == read_address),
    add_write & (add_address == read_address),
    fetch_write & (fetch_address == read_address)
  };

  // fetch stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_write <= 1'b0;
      fetch_overwrite <= 1'b0;
      fetch_inverted <= 1'b0;
      fetch_last <= 1'b0;
      fetch_rotation_end <= 1'b0;
      fetch_match <= 3'd0;
    end else begin
      fetch_write <= read_write;
      fetch_overwrite <= read_overwrite;
      fetch_inverted <= read_inverted;
      fetch_last <= read_last;
      fetch_rotation_end <= read_rotation_end;
      fetch_match <= forward_match;
    end
  end

  always_ff @(posedge clk) begin
    fetch_address <= read_address;
  end

  // newest write in flight first, none for an overwrite
  always_comb begin
    forward_select = 5'd0;
    if (!fetch_overwrite) begin
      if (fetch_match[0]) begin
        forward_select[2] = 1'b1;
      end else if (fetch_match[1]) begin
        forward_select[3] = 1'b1;
      end else if (fetch_match[2]) begin
        forward_select[4] = 1'b1;
      end else begin
        forward_select[0] = ~fetch_address[0];
        forward_select[1] = fetch_address[0];
      end
    end
  end

  // add stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      add_write <= 1'b0;
      add_inverted <= 1'b0;
      add_last <= 1'b0;
      add_rotation_end <= 1'b0;
      add_select <= 5'd0;
    end else begin
      add_write <= fetch_write;
      add_inverted <= fetch_inverted;
      add_last <= fetch_last;
      add_rotation_end <= fetch_rotation_end;
      add_select <= forward_select;
    end
  end

  always_ff @(posedge clk) begin
    add_address <= fetch_address;
    read_data_even <= bank_data_even;
    read_data_odd <= bank_data_odd;
  end

  // accumulate loop
  assign accumulator = ({32{add_select[0]}} & read_data_even)
                     | ({32{add_select[1]}} & read_data_odd)
                     | ({32{add_select[2]}} & write_data)
                     | ({32{add_select[3]}} & write_data_old)
                     | ({32{add_select[4]}} & write_data_oldest);

  saturating_adder u_sum_adder (
    .augend   (accumulator[31:16]),
    .addend   (filtered),
    .subtract (1'b0),
    .result   (sum_next)
  );

  saturating_adder u_difference_adder (
    .augend   (accumulator[15:0]),
    .addend   (filtered),
    .subtract (add_inverted),
    .result   (difference_next)
  );

  // write stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
      write_inverted <= 1'b0;
      write_last <= 1'b0;
      write_rotation_end <= 1'b0;
    end else begin
      write_enable <= add_write;
      write_inverted <= add_inverted;
      write_last <= add_last;
      write_rotation_end <= add_rotation_end;
    end
  end

  always_ff @(posedge clk) begin
    write_address <= add_address;
    write_data <= {sum_next, difference_next};
    write_data_old <= write_data;
    write_data_oldest <= write_data_old;
  end

  // output hold, loaded by the last group
  clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (write_last),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= write_inverted & write_enable;
    end
  end

  always_ff @(posedge hold_clk) begin
    pair_sum <= write_data[31:16];
    pair_diff <= write_data[15:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_strobe <= 1'b0;
    end else begin
      pair_strobe <= write_rotation_end;
    end
  end

  // lag register contract
  assign window_closing = reference_valid & reference_inverted & (reference_depth[3:0] == 4'hf);

  // The lag may change only after a firing start or five cycles after the reference sample
  // that closes a window was in the stream register. The first sample to use it then loads
  // the write register ten cycles after that reference sample was at the ports.
  assert property (@(posedge clk) disable iff (!rst_n || scan_mode)
    ({lag_offset, lag_phase} != $past({lag_offset, lag_phase})) |->
      ($past(firing_start) || $past(window_closing, 5)));

  // The line leaves the lag to the estimator, which clears it with the firing start and
  // changes it only in inverted firings.
  assert property (@(posedge clk) disable iff (!rst_n || scan_mode)
    line_running & (~firing_inverted | $past(firing_start)) |-> {lag_offset, lag_phase} == 5'd0);

  // one history lane is written in every cycle
  assert property (@(posedge clk) disable iff (!rst_n || scan_mode) $onehot(write_lane));

  // a line's own start falls on its group 0
  assert property (@(posedge clk) disable iff (!rst_n || scan_mode) start |-> next_group == 3'd0);

  // lags run from -8 to +8
  assert property (@(posedge clk) disable iff (!rst_n || scan_mode)
    lag_offset != 2'b10 && (lag_offset != 2'b01 || lag_phase == 3'd0));

endmodule
