// Table writer

module ptb_table_writer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        row_valid,
  input  logic        pass,
  input  logic [63:0] row_data,
  input  logic        flush_req,
  input  logic        tbl_ready,
  output logic        accept,
  output logic        flush_done,
  output logic [31:0] rows,
  output logic [31:0] committed,
  output logic        pending,
  output logic        tbl_valid,
  output logic [1:0]  tbl_kind,
  output logic [63:0] tbl_data
);

  localparam logic [1:0] KIND_ROW = 2'd0;
  localparam logic [1:0] KIND_HEADER = 2'd1;
  localparam logic [1:0] KIND_INDEX = 2'd2;
  localparam logic [1:0] KIND_END = 2'd3;

  // Accept is low while the open page holds more than this many rows and
  // the other page is closed. The commit unit registers accept once more, so
  // four fields can still arrive while it reads 1: the filter register, the
  // commit output register, and the commits of this cycle and the next.
  localparam logic [8:0] ACCEPT_LIMIT = 9'd252;

  typedef enum logic [1:0] {
    DRAIN_IDLE,
    DRAIN_ROWS,
    DRAIN_INDEX,
    DRAIN_END
  } drain_state_t;

  // Page state
  logic             fill_page;
  logic [1:0]       closed;
  logic [1:0][8:0]  page_rows;
  logic [1:0][31:0] page_stamp;
  logic [1:0]       fill_select;
  logic [1:0]       page_write;
  logic [1:0]       page_read;
  logic [1:0]       page_enable;
  logic [1:0]       page_close;
  logic [1:0]       page_free;
  logic [1:0][7:0]  page_addr;
  logic [1:0][63:0] page_rdata;
  logic             page_clk;
  logic             flush_wait;
  logic             flush_close;
  logic             end_due;
  logic [30:0]      rows_upper_next;
  logic [8:0]       rows_ahead;

  // Drain sequencer
  drain_state_t     drain_state;
  logic             drain_page;
  logic [8:0]       drain_addr;
  logic             drain_last_row;
  logic             drain_group_end;
  logic             index_last;
  logic [23:0]      page_number;
  logic [31:0]      group_stamp;
  logic             room;
  logic             issue;
  logic             issue_row;
  logic [1:0]       issue_kind;
  logic [63:0]      issue_word;
  logic             record_clear;

  // Read pipeline
  logic             read_valid;
  logic [1:0]       read_kind;
  logic             read_page;
  logic             read_first;
  logic [63:0]      read_word;
  logic [1:0][63:0] capture;
  logic             word_valid;
  logic [1:0]       word_kind;
  logic             word_page;
  logic             word_first;
  logic [63:0]      word_generated;
  logic [63:0]      word_data;

  // Skid buffer and output register
  logic [3:0][65:0] skid;
  logic [2:0]       write_pointer;
  logic [2:0]       output_tag;
  logic [2:0]       occupancy;
  logic [2:0]       want;
  logic             bypass;
  logic             output_load;
  logic             output_next_valid;
  logic [65:0]      output_next_word;
  logic             output_empty;

  // Fill the open page
  // pass reaches the page enables, the row counts and the clock gate with no
  // register between, so nothing else is put on it.
  for (genvar p = 0; p < 2; p++) begin : g_page_fill
    assign fill_select[p] = fill_page == p;
    assign page_write[p] = row_valid && pass && fill_select[p];
    assign page_read[p] = issue_row && (drain_page == p);
    assign page_enable[p] = page_write[p] || page_read[p];
    assign page_free[p] = page_read[p] && drain_last_row;

    // Read a closed page, write an open one
    assign page_addr[p] = closed[p] ? drain_addr[7:0] : page_rows[p][7:0];

    // Close at 256 rows, or at a flush that finds rows in the open page
    assign page_close[p] = fill_select[p] && ((page_write[p] && (page_rows[p] == 9'd255))
                                              || (flush_close && !closed[p] && (page_rows[p] != 9'd0)));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        page_rows[p] <= 9'd0;
        closed[p] <= 1'b0;
      end else begin
        if (page_free[p]) begin
          page_rows[p] <= 9'd0;
        end else if (page_write[p]) begin
          page_rows[p] <= page_rows[p] + 9'd1;
        end
        if (page_free[p]) begin
          closed[p] <= 1'b0;
        end else if (page_close[p]) begin
          closed[p] <= 1'b1;
        end
      end
    end

    // Hold the first stamp for the header
    // Any field at row 0 loads it, so a dropped field is replaced by the next
    // kept one and pass stays off the load enable.
    always_ff @(posedge clk) begin
      if (row_valid && fill_select[p] && (page_rows[p] == 9'd0)) begin
        page_stamp[p] <= row_data[63:32];
      end
    end
  end

  // Page buffers behind one clock gate
  ptb_clock_gate u_page_gate (
    .clk         (clk),
    .enable      (|page_enable),
    .test_enable (scan_en),
    .gated_clk   (page_clk)
  );

  ptb_sram_1p_256x64 u_page0 (
    .clk   (page_clk),
    .enable(page_enable[0]),
    .write (page_write[0]),
    .addr  (page_addr[0]),
    .wdata (row_data),
    .rdata (page_rdata[0])
  );

  ptb_sram_1p_256x64 u_page1 (
    .clk   (page_clk),
    .enable(page_enable[1]),
    .write (page_write[1]),
    .addr  (page_addr[1]),
    .wdata (row_data),
    .rdata (page_rdata[1])
  );

  // Count the field in the filter register as written
  // accept takes a cycle to appear, so it is decided on the rows the open
  // page can hold by then. row_valid stands in for the write to keep pass off
  // this path, and a dropped field only holds accept low for one cycle.
  assign rows_ahead = page_rows[fill_page] + {8'd0, row_valid};

  // Close the open page once the filter has emptied
  assign flush_close = flush_wait && !row_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_page <= 1'b0;
      flush_wait <= 1'b0;
      end_due <= 1'b0;
      accept <= 1'b0;
      rows <= 32'd0;
      rows_upper_next <= 31'd1;
      committed <= 32'd0;
    end else begin
      if (|page_close) begin
        fill_page <= !fill_page;
      end

      if (flush_req) begin
        flush_wait <= 1'b1;
      end else if (flush_close) begin
        flush_wait <= 1'b0;
      end

      if (flush_close) begin
        end_due <= 1'b1;
      end else if (issue && (issue_kind == KIND_END)) begin
        end_due <= 1'b0;
      end

      // Accept while the open page and a free second page can take four fields
      accept <= !closed[fill_page] && (!closed[!fill_page] || (rows_ahead <= ACCEPT_LIMIT));

      // Count fields and kept rows of the record
      // pass toggles the low bit and loads the upper bits from a register
      // that is one ahead of them, so no carry chain follows the decision.
      // That register needs one cycle to catch up, and the upper bits move
      // at most every second row.
      if (record_clear) begin
        rows <= 32'd0;
      end else if (row_valid && pass) begin
        rows[0] <= !rows[0];
        if (rows[0]) begin
          rows[31:1] <= rows_upper_next;
        end
      end
      rows_upper_next <= rows[31:1] + 31'd1;
      if (record_clear) begin
        committed <= 32'd0;
      end else if (row_valid) begin
        committed <= committed + 32'd1;
      end
    end
  end

  // Issue one word a cycle while the skid buffer has room
  // Words in both read stages are counted with those in the buffer, so that
  // every issued word finds a slot whatever tbl_ready does.
  assign occupancy = write_pointer - output_tag;
  assign room = ({1'b0, occupancy} + {3'd0, read_valid} + {3'd0, word_valid}) <= 4'd3;
  assign drain_last_row = (drain_addr + 9'd1) == page_rows[drain_page];
  assign drain_group_end = &drain_addr[5:0];

  always_comb begin
    issue = 1'b0;
    issue_row = 1'b0;
    issue_kind = KIND_ROW;
    issue_word = 64'd0;
    case (drain_state)
      DRAIN_IDLE: begin
        if (room && closed[drain_page]) begin
          issue = 1'b1;
          issue_kind = KIND_HEADER;
          issue_word = {page_stamp[drain_page], page_number[15:0], 7'd0, page_rows[drain_page]};
        end else if (room && end_due) begin
          issue = 1'b1;
          issue_kind = KIND_END;
          issue_word = {committed, rows};
        end
      end
      DRAIN_ROWS: begin
        if (room) begin
          issue = 1'b1;
          issue_row = 1'b1;
        end
      end
      DRAIN_INDEX: begin
        if (room) begin
          issue = 1'b1;
          issue_kind = KIND_INDEX;
          issue_word = {group_stamp, page_number, drain_addr[7:6] - 2'd1, 6'd0};
        end
      end
      default: begin
      end
    endcase
  end

  assign output_empty = !tbl_valid && (write_pointer == output_tag) && !read_valid && !word_valid;
  assign record_clear = (drain_state == DRAIN_END) && output_empty;

  // Step through header, rows and index entries
  // A page is freed at its last row read, before its last index entry, so
  // that filling can resume one cycle earlier.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_state <= DRAIN_IDLE;
      drain_page <= 1'b0;
      drain_addr <= 9'd0;
      index_last <= 1'b0;
      page_number <= 24'd0;
      flush_done <= 1'b0;
    end else begin
      flush_done <= record_clear;
      case (drain_state)
        DRAIN_IDLE: begin
          if (issue && (issue_kind == KIND_HEADER)) begin
            drain_state <= DRAIN_ROWS;
            drain_addr <= 9'd0;
          end else if (issue) begin
            drain_state <= DRAIN_END;
          end
        end
        DRAIN_ROWS: begin
          if (issue) begin
            drain_addr <= drain_addr + 9'd1;
            if (drain_last_row) begin
              drain_page <= !drain_page;
            end
            if (drain_group_end) begin
              drain_state <= DRAIN_INDEX;
              index_last <= drain_last_row;
            end else if (drain_last_row) begin
              drain_state <= DRAIN_IDLE;
              page_number <= page_number + 24'd1;
            end
          end
        end
        DRAIN_INDEX: begin
          if (issue && index_last) begin
            drain_state <= DRAIN_IDLE;
            page_number <= page_number + 24'd1;
          end else if (issue) begin
            drain_state <= DRAIN_ROWS;
          end
        end
        default: begin
          if (record_clear) begin
            drain_state <= DRAIN_IDLE;
            page_number <= 24'd0;
          end
        end
      endcase
    end
  end

  // Read pipeline: issue, then page read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      read_valid <= issue;
      word_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_kind <= issue_kind;
    read_page <= drain_page;
    read_first <= drain_addr[5:0] == 6'd0;
    read_word <= issue_word;
    word_kind <= read_kind;
    word_page <= read_page;
    word_first <= read_first;
    word_generated <= read_word;
  end

  // Capture read data beside the macros
  always_ff @(posedge clk) begin
    capture <= page_rdata;
  end

  assign word_data = (word_kind == KIND_ROW) ? capture[word_page] : word_generated;

  // Keep the stamp of each group's first row for its index entry
  always_ff @(posedge clk) begin
    if (word_valid && (word_kind == KIND_ROW) && word_first) begin
      group_stamp <= word_data[63:32];
    end
  end

  // Write every word into the skid buffer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
    end else if (word_valid) begin
      write_pointer <= write_pointer + 3'd1;
    end
  end

  // Clock each buffer entry only in the cycle of its write
  for (genvar entry = 0; entry < 4; entry++) begin : g_skid
    logic skid_clk;

    ptb_clock_gate u_skid_gate (
      .clk        (clk),
      .enable     (word_valid && (write_pointer[1:0] == 2'(entry))),
      .test_enable(scan_en),
      .gated_clk  (skid_clk)
    );

    always_ff @(posedge skid_clk) begin
      skid[entry] <= {word_kind, word_data};
    end
  end

  // Load the output register
  // The register keeps the buffer slot of its word as a tag, so the buffer
  // state follows from registers alone and tbl_ready drives only this load
  // enable. A word arriving at an empty buffer bypasses it.
  assign want = tbl_valid ? output_tag + 3'd1 : output_tag;
  assign bypass = want == write_pointer;
  assign output_next_valid = !bypass || word_valid;
  assign output_next_word = bypass ? {word_kind, word_data} : skid[want[1:0]];
  assign output_load = tbl_ready || !tbl_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tbl_valid <= 1'b0;
      output_tag <= 3'd0;
    end else if (output_load) begin
      tbl_valid <= output_next_valid;
      output_tag <= want;
    end
  end

  always_ff @(posedge clk) begin
    if (output_load) begin
      {tbl_kind, tbl_data} <= output_next_word;
    end
  end

  // Report words still held
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else begin
      pending <= (page_rows != '0) || end_due || (drain_state != DRAIN_IDLE) || !output_empty;
    end
  end

  // Check that no kept field meets a closed page
  logic checking;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checking <= 1'b0;
    end else begin
      checking <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (checking !== 1'b1)
      !(row_valid && pass && closed[fill_page]))
    else $error("table writer: row %h written to closed page %0d", row_data, fill_page);

endmodule
