module tb_wcache;

  localparam int Latency = 4;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = !clk;

  logic             pass_start = 1'b0;
  logic [8:0]       cfg_pic_w;
  logic [1:0]       wr_valid;
  logic [1:0][2:0]  wr_bank;
  logic [1:0][7:0]  wr_addr;
  logic [1:0][39:0] wr_data;
  logic [1:0]       wr_stall;
  logic             ref_rd_valid;
  logic [12:0]      ref_rd_y;
  logic [13:0]      ref_rd_x;
  logic [9:0]       ref_rd_tx0;
  logic [7:0]       ref_rd_ways;
  logic             ref_row_valid;
  logic [179:0]     ref_row;
  logic [7:0]       half_done;
  logic [7:0][4:0]  half_set;
  logic [7:0][1:0]  half_way;

  tnr_wcache dut (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .pass_start   (pass_start),
    .cfg_pic_w    (cfg_pic_w),
    .wr_valid     (wr_valid),
    .wr_bank      (wr_bank),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .wr_stall     (wr_stall),
    .ref_rd_valid (ref_rd_valid),
    .ref_rd_y     (ref_rd_y),
    .ref_rd_x     (ref_rd_x),
    .ref_rd_tx0   (ref_rd_tx0),
    .ref_rd_ways  (ref_rd_ways),
    .ref_row_valid(ref_row_valid),
    .ref_row      (ref_row),
    .half_done    (half_done),
    .half_set     (half_set),
    .half_way     (half_way)
  );

  int passed = 0;
  int failed = 0;
  int tiles_written = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  // reference samples of tile row ty, for every tile column and way
  logic [9:0] sample [0:1023][0:3][0:7][0:7];

  function automatic logic [9:0] reference(input int x, input int row, input int pic_w, input int ways [4], input int tx0);
    int clamped;
    int tx;

    clamped = x < 0 ? 0 : (x > 16 * pic_w - 1 ? 16 * pic_w - 1 : x);
    tx = clamped / 8;
    return sample[tx][ways[(tx - tx0) & 3]][row][clamped % 8];
  endfunction

  // half events seen, by bank and way
  int halves [8][4];
  int stall_cycles = 0;

  always @(posedge clk) begin
    if (wr_stall != 2'b00) begin
      stall_cycles++;
    end
  end

  always @(posedge clk) begin
    if (!rst) begin
      for (int b = 0; b < 8; b++) begin
        if (half_done[b]) begin
          halves[b][half_way[b]]++;
          if (half_set[b][1:0] != 2'(b >> 1)) begin
            failed++;
            $display("FAIL half event of bank %0d names set %0d", b, half_set[b]);
          end
        end
      end
    end
  end

  // one word from decoder d, waiting out its stall
  task automatic write_word(input int d, input int bank, input logic [7:0] address, input logic [39:0] data);
    while (wr_stall[d]) begin
      @(negedge clk);
    end
    wr_valid[d] = 1'b1;
    wr_bank[d] = 3'(bank);
    wr_addr[d] = address;
    wr_data[d] = data;
    @(negedge clk);
    wr_valid[d] = 1'b0;
  endtask

  // a whole tile in the decoder's order, row by row and half by half
  task automatic write_tile(input int tx, input int ty, input int way);
    int d;

    d = tx & 1;
    tiles_written++;
    for (int r = 0; r < 8; r++) begin
      for (int h = 0; h < 2; h++) begin
        logic [39:0] word;

        for (int q = 0; q < 4; q++) begin
          word[10 * q +: 10] = sample[tx][way][r][4 * h + q];
        end
        write_word(d, 2 * (tx & 3) + h, {2'(ty & 3), 1'((tx >> 2) & 1), 2'(way), 3'(r)}, word);
      end
    end
  endtask

  task automatic fill_row_tiles(input int pic_w, input int ty, input int tx0, input int ways [4]);
    int last;

    last = (16 * pic_w - 1) / 8;
    for (int c = 0; c < 4; c++) begin
      if (tx0 + c <= last) begin
        for (int r = 0; r < 8; r++) begin
          for (int i = 0; i < 8; i++) begin
            sample[tx0 + c][ways[c]][r][i] = 10'($urandom);
          end
        end
        write_tile(tx0 + c, ty, ways[c]);
      end
    end
    repeat (4) @(negedge clk);
  endtask

  task automatic read_row(input int x, input int y, input int tx0, input int ways [4]);
    ref_rd_valid = 1'b1;
    ref_rd_x = 14'(x);
    ref_rd_y = 13'(y);
    ref_rd_tx0 = 10'(tx0);
    ref_rd_ways = {2'(ways[3]), 2'(ways[2]), 2'(ways[1]), 2'(ways[0])};
    @(negedge clk);
    ref_rd_valid = 1'b0;
  endtask

  task automatic expect_row(input int x, input int row, input int pic_w, input int tx0, input int ways [4]);
    int errors;

    errors = 0;
    for (int j = 0; j < 18; j++) begin
      if (ref_row[10 * j +: 10] !== reference(x + j, row, pic_w, ways, tx0)) begin
        errors++;
      end
    end
    check(ref_row_valid && (errors == 0), $sformatf("aligner x %0d row %0d width %0d: %0d samples wrong", x, row, pic_w, errors));
  endtask

  task automatic aligner_case(input int pic_w, input int x, input int y);
    int ways [4];
    int clamped;
    int tx0;

    clamped = x < 0 ? 0 : (x > 16 * pic_w - 1 ? 16 * pic_w - 1 : x);
    tx0 = clamped / 8;
    for (int c = 0; c < 4; c++) begin
      ways[c] = $urandom_range(0, 3);
    end
    cfg_pic_w = 9'(pic_w);
    fill_row_tiles(pic_w, y / 8, tx0, ways);
    read_row(x, y, tx0, ways);
    repeat (Latency - 1) @(negedge clk);
    expect_row(x, y % 8, pic_w, tx0, ways);
  endtask

  initial begin
    int latency;
    int total_halves;

    wr_valid = 2'b00;
    wr_bank = '0;
    wr_addr = '0;
    wr_data = '0;
    ref_rd_valid = 1'b0;
    ref_rd_x = '0;
    ref_rd_y = '0;
    ref_rd_tx0 = '0;
    ref_rd_ways = '0;
    cfg_pic_w = 9'd4;
    for (int b = 0; b < 8; b++) begin
      for (int w = 0; w < 4; w++) begin
        halves[b][w] = 0;
      end
    end
    repeat (4) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);

    // read latency
    begin
      int ways [4];
      ways = '{0, 0, 0, 0};
      fill_row_tiles(4, 0, 0, ways);
      read_row(5, 3, 0, ways);
      latency = 1;
      while (!ref_row_valid && latency < 20) begin
        @(negedge clk);
        latency++;
      end
      check(latency == Latency, $sformatf("aligner latency %0d, expected %0d", latency, Latency));
      $display("aligner latency %0d cycles", latency);
    end

    // every alignment at both edges and inside
    for (int x = -70; x < 16 * 3 + 50; x++) begin
      aligner_case(3, x, $urandom_range(0, 16 * 4 - 1));
    end
    for (int i = 0; i < 300; i++) begin
      int pic_w;

      pic_w = $urandom_range(1, 12);
      aligner_case(pic_w, $urandom_range(0, 16 * pic_w + 47 + 65) - 65, $urandom_range(0, 1023));
    end

    // widest picture, where the column passes 8191 and arrives wrapped
    aligner_case(511, 8222, 40);
    aligner_case(511, 8191, 41);
    aligner_case(511, 8170, 42);
    aligner_case(511, -65, 43);

    // reads back to back hold the queues, and no queued word is lost
    begin
      int ways [4];
      int x;

      cfg_pic_w = 9'd8;
      ways = '{1, 2, 3, 0};
      for (int c = 0; c < 4; c++) begin
        for (int r = 0; r < 8; r++) begin
          for (int i = 0; i < 8; i++) begin
            sample[8 + c][ways[c]][r][i] = 10'($urandom);
          end
        end
      end
      fork
        begin
          for (int c = 0; c < 4; c++) begin
            write_tile(8 + c, 2, ways[c]);
          end
        end
        begin
          repeat (3) @(negedge clk);
          for (int i = 0; i < 12; i++) begin
            read_row(64, 16, 8, ways);
          end
        end
      join
      repeat (6) @(negedge clk);
      check(stall_cycles > 0, "reads back to back never stalled a decoder");
      for (int r = 0; r < 8; r++) begin
        for (x = 64; x < 79; x += 2) begin
          read_row(x, 16 + r, 8, ways);
          repeat (Latency - 1) @(negedge clk);
          expect_row(x, r, 8, 8, ways);
        end
      end
    end

    // both halves of every tile written reach the tags once
    total_halves = 0;
    for (int b = 0; b < 8; b++) begin
      for (int w = 0; w < 4; w++) begin
        total_halves += halves[b][w];
      end
    end
    check(total_halves == 2 * tiles_written, $sformatf("%0d tile-half events for %0d tiles", total_halves, tiles_written));

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "tb_wcache failed");
    end
    $finish;
  end

endmodule
