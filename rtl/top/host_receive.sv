module host_receive (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        stop,
  input  logic        from_xbar_valid,
  input  logic [63:0] from_xbar_data,
  input  logic        from_xbar_bad,
  output logic        from_xbar_credit,
  output logic [63:0] out_data,
  output logic        out_valid,
  output logic        out_first,
  output logic        out_last,
  input  logic        out_ready,
  output logic        idle
);

  logic         arrival_valid;
  logic [63:0]  arrival_data;
  logic         arrival_bad;
  logic [2:0]   position;
  logic [5:0]   write_slot;
  logic [63:0]  row_low;
  logic         write;
  logic         trailer;
  logic         commit;
  logic         rewind;

  logic [6:0]   committed;
  logic         reading;
  logic [1:0]   read_row;
  logic [5:0]   read_slot;
  logic         count_known;
  logic [2:0]   count_q;
  logic         start;
  logic [1:0]   last_row;
  logic         row_needed;
  logic         skip_rest;
  logic         can_read;
  logic         read;
  logic         done;
  logic [7:0]   read_address;
  logic [127:0] staging_read;

  logic         arriving;
  logic [1:0]   arriving_row;
  logic [2:0]   arriving_count;
  logic [2:0]   row_count;
  logic         low_valid;
  logic         high_valid;
  logic         row_last;
  logic         push;

  logic [127:0] entry_data [2];
  logic [1:0]   entry_two;
  logic [1:0]   entry_first;
  logic [1:0]   entry_last;
  logic         fifo_write_pointer;
  logic         fifo_read_pointer;
  logic [1:0]   fifo_count;
  logic         half;
  logic         out_valid_q;
  logic         load_out;
  logic         entry_done;
  logic         pop;

  logic [2:0]   owed;

  // entry register from the crossbar output
  always_ff @(posedge clk) begin
    arrival_data <= from_xbar_data;
    arrival_bad <= from_xbar_bad;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_valid <= 1'b0;
    end else begin
      arrival_valid <= from_xbar_valid;
    end
  end

  // whole packets into four rows of a slot
  assign write = arrival_valid && position[0];
  assign trailer = arrival_valid && (position == 3'd7);
  assign commit = trailer && !arrival_bad;
  assign rewind = trailer && arrival_bad;

  always_ff @(posedge clk) begin
    if (arrival_valid && !position[0]) begin
      row_low <= arrival_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= 3'd0;
      write_slot <= 6'd0;
    end else begin
      if (arrival_valid) begin
        position <= position + 3'd1;
      end
      if (commit) begin
        write_slot <= write_slot + 6'd1;
      end
    end
  end

  // row reader, one packet after another in arrival order
  assign start = !reading && (committed != 7'd0) && !stop;
  assign last_row = (count_q == 3'd0 || count_q == 3'd7) ? 2'd3 : count_q[2:1];
  assign row_needed = !count_known || (read_row <= last_row);
  assign skip_rest = reading && count_known && (read_row > last_row);
  assign can_read = ({1'b0, fifo_count} + {2'd0, arriving}) < 3'd2;
  assign read = !write && can_read && (start || (reading && row_needed));
  assign done = (read && !start && (read_row == 2'd3)) || skip_rest;
  assign read_address = start ? {read_slot, 2'd0} : {read_slot, read_row};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      committed <= 7'd0;
      reading <= 1'b0;
      read_row <= 2'd0;
      read_slot <= 6'd0;
      count_known <= 1'b0;
      count_q <= 3'd0;
      arriving <= 1'b0;
      arriving_row <= 2'd0;
    end else begin
      committed <= committed + {6'd0, commit} - {6'd0, read && start};
      arriving <= read;
      arriving_row <= start ? 2'd0 : read_row;
      if (read && start) begin
        reading <= 1'b1;
        read_row <= 2'd1;
        count_known <= 1'b0;
      end else if (done) begin
        reading <= 1'b0;
        read_slot <= read_slot + 6'd1;
      end else if (read) begin
        read_row <= read_row + 2'd1;
      end
      if (arriving && (arriving_row == 2'd0)) begin
        count_known <= 1'b1;
        count_q <= staging_read[31:29];
      end
    end
  end

  // words of an arriving row that belong to the packet
  assign arriving_count = (arriving_row == 2'd0) ? staging_read[31:29] : count_q;
  assign row_count = (arriving_count == 3'd0 || arriving_count == 3'd7) ? 3'd6 : arriving_count;
  assign low_valid = (arriving_row == 2'd0) || ({arriving_row, 1'b0} <= row_count);
  assign high_valid = ({arriving_row, 1'b1} <= row_count);
  assign row_last = (arriving_row == 2'd0) ? (row_count == 3'd1) : (row_count[2:1] == arriving_row);
  assign push = arriving && low_valid;

  // two-row buffer in front of the out-stream
  always_ff @(posedge clk) begin
    if (push) begin
      entry_data[fifo_write_pointer] <= staging_read;
      entry_two[fifo_write_pointer] <= high_valid;
      entry_first[fifo_write_pointer] <= (arriving_row == 2'd0);
      entry_last[fifo_write_pointer] <= row_last;
    end
  end

  assign load_out = (!out_valid_q || out_ready) && (fifo_count != 2'd0);
  assign entry_done = half || !entry_two[fifo_read_pointer];
  assign pop = load_out && entry_done;

  always_ff @(posedge clk) begin
    if (load_out) begin
      out_data <= half ? entry_data[fifo_read_pointer][127:64] : entry_data[fifo_read_pointer][63:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_first <= 1'b0;
      out_last <= 1'b0;
    end else if (load_out) begin
      out_first <= entry_first[fifo_read_pointer] && !half;
      out_last <= entry_last[fifo_read_pointer] && entry_done;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_write_pointer <= 1'b0;
      fifo_read_pointer <= 1'b0;
      fifo_count <= 2'd0;
      half <= 1'b0;
      out_valid_q <= 1'b0;
    end else begin
      if (push) begin
        fifo_write_pointer <= !fifo_write_pointer;
      end
      if (pop) begin
        fifo_read_pointer <= !fifo_read_pointer;
      end
      fifo_count <= fifo_count + {1'b0, push} - {1'b0, pop};
      if (load_out) begin
        half <= !entry_done;
      end
      if (!out_valid_q || out_ready) begin
        out_valid_q <= (fifo_count != 2'd0);
      end
    end
  end

  assign out_valid = out_valid_q && rst_n;

  // packet credits back to the crossbar, one a cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed <= 3'd0;
      from_xbar_credit <= 1'b0;
    end else begin
      owed <= owed + {2'd0, rewind} + {2'd0, done} - {2'd0, owed != 3'd0};
      from_xbar_credit <= (owed != 3'd0);
    end
  end

  // out-stream at a packet boundary, nothing partly taken from the crossbar and no credit owed
  assign idle = !reading && !arriving && (fifo_count == 2'd0) && !out_valid_q && (owed == 3'd0) && !from_xbar_credit
                && (position == 3'd0) && !arrival_valid;

  sram_1p_256x128 u_receive_staging (
    .clk        (clk),
    .enable     (write || read),
    .write      (write),
    .address    (write ? {write_slot, position[2:1]} : read_address),
    .write_data ({arrival_data, row_low}),
    .read_data  (staging_read)
  );

endmodule
