`timescale 1ns/1ps

module ccu_bank_tb;

  import ccu_model_pkg::*;

  localparam int RECORDS = 512;
  localparam int QUEUE_DEPTH = 8;

  // ports
  logic clk = 1'b0;
  logic bank_rst_n = 1'b1;
  logic req_valid = 1'b0;
  logic req_clear = 1'b0;
  logic [8:0] req_index = '0;
  logic [119:0] req_operands = '0;
  logic req_credit;
  logic rsp_valid;
  logic [8:0] rsp_index;
  logic [119:0] rsp_record;
  logic rsp_corrected;
  logic rsp_uncorrectable;
  logic rsp_credit = 1'b0;
  logic count_corrected;
  logic count_uncorrectable;
  logic inject_single = 1'b0;
  logic inject_double = 1'b0;
  logic scan_enable = 1'b0;
  logic scan_mode = 1'b0;
  logic [1:0] scan_in = '0;
  logic [1:0] scan_out;

  ccu_bank dut (
    .clk(clk),
    .bank_rst_n(bank_rst_n),
    .req_valid(req_valid),
    .req_clear(req_clear),
    .req_index(req_index),
    .req_operands(req_operands),
    .req_credit(req_credit),
    .rsp_valid(rsp_valid),
    .rsp_index(rsp_index),
    .rsp_record(rsp_record),
    .rsp_corrected(rsp_corrected),
    .rsp_uncorrectable(rsp_uncorrectable),
    .rsp_credit(rsp_credit),
    .count_corrected(count_corrected),
    .count_uncorrectable(count_uncorrectable),
    .inject_single(inject_single),
    .inject_double(inject_double),
    .scan_enable(scan_enable),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  typedef struct {
    logic [8:0] index;
    record_t record;
    bit corrected;
  } response_t;

  int seed = 1;
  real clk_period = 1.176;
  int failures = 0;
  longint cycle = 0;

  record_t record[RECORDS];
  response_t expected[$];
  int request_credits = 0;
  int credits_seen = 0;
  int credits_owed = 0;
  bit credits_held = 1'b0;
  bit checking = 1'b0;
  int responses = 0;
  int idle_cycles = 0;
  logic [8:0] held_index = '0;
  logic [119:0] held_record = '0;
  logic held_corrected = 1'b0;
  logic held_uncorrectable = 1'b0;
  int corrections_owed = 0;

  // stored bit that the macro model inverts
  string upset_macro = "";
  int upset_address = -1;
  int upset_bit = -1;
  real upset_ns = -1.0;

  function automatic void fail(string text);
    failures++;
    $display("BENCH FAIL at %0.3f ns, cycle %0d: %s", $realtime, cycle, text);
    if (failures >= 20) begin
      finish_run();
    end
  endfunction

  // the partition's assertions hold from its first reset
  initial begin
    $assertoff;
    @(posedge bank_rst_n);
    $asserton;
  end

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // response port and credits against the model
  always @(posedge clk) begin
    cycle++;
    if (!bank_rst_n) begin
      held_index = '0;
      held_record = '0;
      held_corrected = 1'b0;
      held_uncorrectable = 1'b0;
    end else if (checking) begin
      if (req_credit) begin
        request_credits++;
        credits_seen++;
      end
      if (count_corrected && corrections_owed > 0) begin
        corrections_owed--;
      end else if (count_corrected || count_uncorrectable) begin
        fail("an error counted with no error in any stored word");
      end

      if (rsp_valid) begin
        responses++;
        credits_owed++;
        if (expected.size() == 0) begin
          fail($sformatf("response for index %0d with no request outstanding", rsp_index));
        end else begin
          if (rsp_index != expected[0].index || rsp_record != expected[0].record) begin
            fail($sformatf("response index %0d record %h, expected index %0d record %h",
                           rsp_index, rsp_record, expected[0].index, expected[0].record));
          end
          if (rsp_corrected != expected[0].corrected || rsp_uncorrectable) begin
            fail($sformatf("response for index %0d flagged c%b u%b, expected c%b u0",
                           rsp_index, rsp_corrected, rsp_uncorrectable, expected[0].corrected));
          end
          void'(expected.pop_front());
        end
        held_index = rsp_index;
        held_record = rsp_record;
        held_corrected = rsp_corrected;
        held_uncorrectable = rsp_uncorrectable;
      end else begin
        idle_cycles++;
        if (rsp_index != held_index || rsp_record != held_record
            || rsp_corrected != held_corrected || rsp_uncorrectable != held_uncorrectable) begin
          fail($sformatf("response port changed with rsp_valid low: index %0d record %h, held index %0d record %h",
                         rsp_index, rsp_record, held_index, held_record));
        end
      end
    end
  end

  // one response credit a cycle, unless the column merge is held full
  always @(negedge clk) begin
    rsp_credit = 1'b0;
    if (!credits_held && credits_owed > 0) begin
      rsp_credit = 1'b1;
      credits_owed--;
    end
  end

  task automatic reset_bank();
    @(negedge clk);
    bank_rst_n = 1'b0;
    checking = 1'b0;
    expected.delete();
    credits_owed = 0;
    corrections_owed = 0;
    repeat (4) @(negedge clk);
    bank_rst_n = 1'b1;
    request_credits = 0;
    credits_seen = 0;
    checking = 1'b1;
    for (int i = 0; i < RECORDS; i++) begin
      record[i] = '0;
    end
    for (int i = 0; i < 600 && credits_seen < QUEUE_DEPTH; i++) begin
      @(negedge clk);
    end
    repeat (4) @(negedge clk);
    if (credits_seen != QUEUE_DEPTH) begin
      fail($sformatf("%0d request credits after the bank's reset, expected %0d", credits_seen, QUEUE_DEPTH));
    end
  endtask

  // a request needs a credit in hand, as dispatch does
  task automatic send(logic [8:0] index, bit clear, bit corrected = 1'b0);
    response_t item;
    logic [127:0] data;
    while (request_credits == 0) begin
      @(negedge clk);
    end
    data = {$urandom, $urandom, $urandom, $urandom};
    request_credits--;
    req_valid = 1'b1;
    req_clear = clear;
    req_index = index;
    req_operands = clear ? 120'd0 : event_operands(data);
    record[index] = clear ? '0 : merge_record(record[index], event_operands(data));
    item.index = index;
    item.record = record[index];
    item.corrected = corrected;
    expected.push_back(item);
    corrections_owed += corrected;
    @(negedge clk);
    req_valid = 1'b0;
    req_clear = 1'b0;
    req_index = 9'($urandom);
    req_operands = {$urandom, $urandom, $urandom, $urandom};
  endtask

  task automatic traffic(int count, int gap_limit);
    int base;
    base = $urandom_range(RECORDS - 1);
    for (int i = 0; i < count; i++) begin
      repeat ($urandom_range(gap_limit)) @(negedge clk);
      send(9'(base ^ ($urandom_range(1) << 8) ^ $urandom_range(3)), $urandom_range(15) == 0);
    end
  endtask

  task automatic drain();
    for (int i = 0; i < 2000 && expected.size() != 0; i++) begin
      @(negedge clk);
    end
    if (expected.size() != 0) begin
      fail($sformatf("%0d responses never came", expected.size()));
    end
    repeat (20) @(negedge clk);
    if (request_credits != QUEUE_DEPTH) begin
      fail($sformatf("%0d request credits after a drain, expected %0d", request_credits, QUEUE_DEPTH));
    end
  endtask

  // The macro model inverts the named bit in the first write to its address at or after upset_ns, so the
  // partition is kept idle from before that time until the update that takes the upset.
  task automatic upset_record();
    int macro;
    int word_bit;
    logic [8:0] index;
    macro = -1;
    for (int i = 0; i < 4; i++) begin
      if (upset_macro == $sformatf("dut.u_sram_%0d.u_macro", i)) begin
        macro = i;
      end
    end
    if (macro < 0 || !$value$plusargs("upset_address=%d", upset_address)
        || !$value$plusargs("upset_bit=%d", upset_bit) || !$value$plusargs("upset_ns=%f", upset_ns)
        || upset_address > 255 || upset_bit > 63) begin
      fail($sformatf("upset of %s incomplete or outside the partition's macros", upset_macro));
      return;
    end
    if ($realtime >= upset_ns) begin
      fail($sformatf("upset at %0.1f ns asked for before the partition is idle", upset_ns));
      return;
    end
    index = {macro[1], 8'(upset_address)};
    word_bit = upset_bit + 64 * (macro % 2);
    $display("upset: word bit %0d of record %0d at %0.1f ns", word_bit, index, upset_ns);

    // update that stores the upset word
    #(upset_ns - $realtime);
    @(negedge clk);
    send(index, 1'b0);
    drain();

    // corrected and counted once, then written back clean
    send(index, 1'b0, 1'b1);
    drain();
    send(index, 1'b0);
    drain();
    if (corrections_owed != 0) begin
      fail($sformatf("no count_corrected pulse for word bit %0d of record %0d", word_bit, index));
      corrections_owed = 0;
    end
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    #0.001;
    bank_rst_n = 1'b0;
    reset_bank();

    // idle port after reset
    repeat (30) @(negedge clk);

    // one stored bit inverted by the macro model
    if ($value$plusargs("upset_macro=%s", upset_macro)) begin
      upset_record();
    end

    // free-running responses, updates 0 to 4 cycles apart on few records
    traffic(300, 4);
    drain();

    // the column merge holds back its credits, so responses wait in the bank
    credits_held = 1'b1;
    traffic(12, 1);
    repeat (60) @(negedge clk);
    credits_held = 1'b0;
    drain();

    // reset with updates in flight, then traffic again
    traffic(6, 0);
    reset_bank();
    traffic(100, 3);
    drain();

    $display("partition: %0d responses, %0d idle cycles checked", responses, idle_cycles);
    finish_run();
  end

  initial begin
    #100000.0;
    fail("watchdog: the run did not finish in 100 us");
    finish_run();
  end

  function automatic void finish_run();
    $display("FIGURE cycles %0d", cycle);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failures", failures);
    end
    $finish;
  endfunction

endmodule
