// Allocator unit testbench

`timescale 1ns/1ps

module rfe_alloc_tb;
  import rfe_pkg::*;

  localparam int RUN_LIMIT    = 200000;
  localparam int WAIT_LIMIT   = 2000;
  localparam int MAX_ERRORS   = 20;
  localparam int ROW_BYTES    = BEAT_BYTES;
  localparam int PAGE_BYTES   = ROWS_PER_PAGE * ROW_BYTES;

  // Clock and reset
  real  period_ns;
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;

  // Payload beats from the ingress
  logic                  pay_valid = 1'b0;
  logic                  pay_first = 1'b0;
  logic                  pay_last = 1'b0;
  logic [5:0]            pay_bytes = '0;
  logic [BEAT_W-1:0]     pay_data = '0;

  // Verdicts, key checks and frame ends as the context manager and the ingress send them
  logic                  verdict_valid = 1'b0;
  verdict_t              verdict = '0;
  logic [CTX_W-1:0]      verdict_ahead_context = '0;
  logic                  key_check_valid = 1'b0;
  logic                  key_check_mismatch = 1'b0;
  logic                  end_valid = 1'b0;
  logic                  end_length_error = 1'b0;
  int                    key_check_due;
  bit                    key_check_collision;

  // Row writes to the page buffer
  logic                  page_write_valid;
  logic [BANK_W-1:0]     page_write_bank;
  logic [ROW_ADDR_W-1:0] page_write_row;
  logic [BEAT_W-1:0]     page_write_data;

  // Context manager side
  logic [9:0]            pages_available;
  logic                  reserve_valid = 1'b0;
  logic [6:0]            reserve_pages = '0;
  logic                  pages_valid;
  frag_pages_t           frag_pages;
  logic                  link_write_valid = 1'b0;
  logic [PAGE_W-1:0]     link_write_page = '0;
  link_entry_t           link_write_entry = '0;
  logic                  record_write_valid = 1'b0;
  logic [10:0]           record_write_address = '0;
  record_t               record_write_data = '0;
  logic                  drop_release_valid = 1'b0;
  logic                  drop_release_ready;
  logic [PAGE_W-1:0]     drop_release_head = '0;
  logic [PAGE_W-1:0]     drop_release_tail = '0;

  // Gather side
  logic [NUM_BANKS-1:0]  gather_banks = '0;
  logic                  record_read_valid = 1'b0;
  logic                  record_read_ready;
  logic [10:0]           record_read_address = '0;
  logic                  record_read_data_valid;
  record_t               record_read_data;
  logic                  record_hint_valid = 1'b0;
  logic [CTX_W-1:0]      record_hint_context = '0;
  logic                  record_hint_pending;
  logic [CTX_W-1:0]      record_hint_pending_context;
  logic                  record_hint_data_valid;
  logic [10:0]           record_hint_data_address;
  logic                  link_read_valid = 1'b0;
  logic                  link_read_ready;
  logic [PAGE_W-1:0]     link_read_page = '0;
  logic                  link_read_data_valid;
  link_entry_t           link_read_data;
  logic                  gather_release_valid = 1'b0;
  logic                  gather_release_ready;
  logic [PAGE_W-1:0]     gather_release_head = '0;

  logic [9:0]            free_pages;

  rfe_alloc dut (.*);

  // A datagram as the context manager keeps it: its chain of pages in arrival order
  class Datagram;
    int context_index;
    int fragments;
    int offset;
    int pages[$];
    int fills[$];
  endclass

  // Pages as the bench sees them
  bit page_taken [NUM_PAGES];
  bit page_released [NUM_PAGES];
  int taken_count;
  int released_count;
  int last_taken_page;

  // Fragment in progress
  int fragment_pages[$];
  int fragment_fills[$];
  int fragment_rows;
  int fragment_failed_beat;
  int fragment_chain_tail;
  bit fragment_done;
  bit fragment_reported_failed;
  int fragment_serial;
  int beat_index;

  // Results of the handshakes at the coming edge
  bit link_read_taken;
  bit record_read_taken;
  bit drop_taken;
  bit gather_taken;

  // Run state
  int      errors;
  longint  cycle;
  bit      checking;
  int      early_ends;
  int      no_page_drops;
  int      context_serial;
  Datagram held[$];

  function automatic int bank_of(input int page);
    return page >> SLOT_W;
  endfunction

  function automatic logic [BEAT_W-1:0] beat_pattern(input int serial, input int beat);
    logic [BEAT_W-1:0] data;
    for (int word = 0; word < BEAT_W / 32; word++)
      data[word * 32 +: 32] = {serial[15:0], beat[7:0], word[7:0]};
    return data;
  endfunction

  function automatic void error(input string message);
    errors++;
    $display("[%0d] ERROR: %s", cycle, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL %0d errors, stopped", errors);
      $finish;
    end
  endfunction

  // Generate the clock
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.7407;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Check each row write against the beat that was sent in the cycle before it
  function automatic void check_write(input bit sent, input int index, input logic [BEAT_W-1:0] data,
                                      input int bytes);
    int page;
    int row;
    int previous;

    if (!sent) begin
      if (page_write_valid !== 1'b0)
        error("row write without a payload beat");
      return;
    end
    if (fragment_failed_beat >= 0) begin
      if (page_write_valid !== 1'b0)
        error($sformatf("beat %0d written after the fragment failed at beat %0d", index, fragment_failed_beat));
      return;
    end
    if (page_write_valid !== 1'b1) begin
      fragment_failed_beat = index;
      if (index != 0 && fragment_rows != ROWS_PER_PAGE)
        error($sformatf("beat %0d discarded after %0d rows, away from a page change", index, fragment_rows));
      return;
    end

    page = int'({page_write_bank, page_write_row[ROW_ADDR_W-1:3]});
    row  = int'(page_write_row[2:0]);
    if (page_write_data !== data)
      error($sformatf("beat %0d written with other data", index));

    // Follow page changes and the rows of the open page
    if (row == 0) begin
      previous = (fragment_pages.size() != 0) ? fragment_pages[$] : fragment_chain_tail;
      if (fragment_pages.size() != 0 && fragment_rows < ROWS_PER_PAGE)
        early_ends++;
      if (page_taken[page])
        error($sformatf("page %0d taken while it is still in use", page));
      if (previous >= 0 && bank_of(previous) == bank_of(page))
        error($sformatf("page %0d follows page %0d in the same bank", page, previous));
      page_taken[page] = 1'b1;
      taken_count++;
      last_taken_page = page;
      fragment_pages.push_back(page);
      fragment_fills.push_back(bytes);
      fragment_rows = 1;
    end else if (fragment_pages.size() == 0 || page != fragment_pages[$] || row != fragment_rows) begin
      error($sformatf("beat %0d written to page %0d row %0d out of sequence", index, page, row));
    end else begin
      fragment_rows++;
      fragment_fills[$] = fragment_fills[$] + bytes;
    end
  endfunction

  // Check the pages event against the rows seen
  function automatic void check_pages_event(input bit expected);
    bit has_pages;
    bit failed;

    if (pages_valid !== expected) begin
      error($sformatf("pages event %b, expected %b", pages_valid, expected));
      return;
    end
    if (!expected)
      return;
    has_pages = (fragment_pages.size() != 0);
    failed    = (fragment_failed_beat >= 0);
    if (frag_pages.has_pages !== has_pages || frag_pages.failed !== failed)
      error($sformatf("pages event has_pages %b failed %b, expected %b and %b",
                      frag_pages.has_pages, frag_pages.failed, has_pages, failed));
    if (has_pages && (frag_pages.first_page !== PAGE_W'(fragment_pages[0])
                      || frag_pages.last_page !== PAGE_W'(fragment_pages[$])
                      || frag_pages.last_fill !== 9'(fragment_fills[$])))
      error($sformatf("pages event first %0d last %0d fill %0d, expected %0d, %0d and %0d",
                      frag_pages.first_page, frag_pages.last_page, frag_pages.last_fill,
                      fragment_pages[0], fragment_pages[$], fragment_fills[$]));
    fragment_reported_failed = (frag_pages.failed === 1'b1);
    fragment_done = 1'b1;
  endfunction

  // Check the free page count against the pages still in use
  function automatic void check_free_pages();
    if ($isunknown({page_write_valid, pages_valid, drop_release_ready, gather_release_ready,
                    link_read_ready, link_read_data_valid, record_read_ready, record_read_data_valid,
                    free_pages, pages_available}))
      error("a control output is unknown");
    if (free_pages > 10'(NUM_PAGES - (taken_count - released_count)))
      error($sformatf("FREE %0d pages, but only %0d were ever released", free_pages,
                      NUM_PAGES - (taken_count - released_count)));
  endfunction

  // Advance one cycle. Inputs change at the falling edge, handshakes are judged before the rising
  // edge, and registered outputs are read at the next falling edge.
  task automatic step();
    bit                sent;
    bit                last;
    int                index;
    int                bytes;
    logic [BEAT_W-1:0] data;

    sent  = pay_valid;
    last  = pay_last;
    index = beat_index;
    bytes = int'(pay_bytes);
    data  = pay_data;

    #(period_ns / 4.0);
    link_read_taken   = link_read_valid && link_read_ready;
    record_read_taken = record_read_valid && record_read_ready;
    drop_taken        = drop_release_valid && drop_release_ready;
    gather_taken      = gather_release_valid && gather_release_ready;

    @(negedge clk);
    cycle++;
    key_check_valid    = 1'b0;
    key_check_mismatch = 1'b0;
    if (key_check_due > 0) begin
      key_check_due--;
      if (key_check_due == 0 && key_check_collision) begin
        key_check_valid    = 1'b1;
        key_check_mismatch = 1'b1;
      end
    end
    if (checking) begin
      check_write(sent, index, data, bytes);
      check_pages_event(sent && last);
      check_free_pages();
    end
    if (cycle > longint'(RUN_LIMIT)) begin
      $display("BENCH FAIL watchdog, run longer than %0d cycles", RUN_LIMIT);
      $finish;
    end
  endtask

  // Send one fragment of the given payload bytes, as the ingress does after an accepting verdict.
  // The gather reads gather_first from before the first beat; from beat follow_from to follow_to it
  // reads the bank of the page being written.
  // The fragment belongs to the context given, and its full key may differ from the stored one or
  // its frame length be wrong, which drops it alone.
  task automatic send_fragment(input int bytes, input int chain_tail, input logic [NUM_BANKS-1:0] gather_first,
                               input int follow_from, input int follow_to, input int context_index = 0,
                               input bit collision = 1'b0, input bit length_error = 1'b0);
    int beats;
    int needed;

    beats  = (bytes + ROW_BYTES - 1) / ROW_BYTES;
    needed = (bytes + PAGE_BYTES - 1) / PAGE_BYTES;
    gather_banks = gather_first;
    step();
    verdict_ahead_context = CTX_W'(context_index);
    step();

    // Make the context manager's page check, then reserve
    if (int'(pages_available) < needed)
      error($sformatf("the page check refuses a fragment of %0d pages with %0d available", needed, pages_available));
    reserve_valid         = 1'b1;
    reserve_pages         = 7'(needed);
    verdict_valid         = 1'b1;
    verdict.accept        = 1'b1;
    verdict.context_index = CTX_W'(context_index);
    key_check_due         = 2;
    key_check_collision   = collision;
    step();
    reserve_valid = 1'b0;
    verdict_valid = 1'b0;

    fragment_pages.delete();
    fragment_fills.delete();
    fragment_rows        = 0;
    fragment_failed_beat = -1;
    fragment_chain_tail  = chain_tail;
    fragment_done        = 1'b0;
    fragment_reported_failed = 1'b0;

    for (int beat = 0; beat < beats; beat++) begin
      if (beat == follow_from && fragment_pages.size() != 0)
        gather_banks = NUM_BANKS'(1) << bank_of(fragment_pages[$]);
      if (beat == follow_to)
        gather_banks = '0;
      pay_valid  = 1'b1;
      pay_first  = (beat == 0);
      pay_last   = (beat == beats - 1);
      pay_bytes  = 6'((beat == beats - 1) ? bytes - ROW_BYTES * beat : ROW_BYTES);
      pay_data   = beat_pattern(fragment_serial, beat);
      beat_index = beat;
      end_valid        = (beat == beats - 1);
      end_length_error = (beat == beats - 1) && length_error;
      step();
    end
    pay_valid        = 1'b0;
    pay_first        = 1'b0;
    pay_last         = 1'b0;
    end_valid        = 1'b0;
    end_length_error = 1'b0;
    gather_banks = '0;
    if (!fragment_done)
      error("no pages event after the last beat");
    fragment_serial++;
  endtask

  // Write one link entry from the context manager
  task automatic link_write(input int page, input int next_page, input int fill, input bit last);
    link_write_valid           = 1'b1;
    link_write_page            = PAGE_W'(page);
    link_write_entry.next_page = PAGE_W'(next_page);
    link_write_entry.fill      = 9'(fill);
    link_write_entry.last      = last;
    step();
    link_write_valid = 1'b0;
    step();
  endtask

  // Take the fragment just sent into its datagram: link the old tail to it and write its record
  task automatic add_fragment(input Datagram datagram, input int length);
    if (datagram.pages.size() != 0 && fragment_pages.size() != 0)
      link_write(datagram.pages[$], fragment_pages[0], datagram.fills[$], 1'b0);
    if (fragment_pages.size() != 0) begin
      record_write_valid            = 1'b1;
      record_write_address          = {8'(datagram.context_index), 3'(datagram.fragments)};
      record_write_data.reserved    = '0;
      record_write_data.first_page  = 10'(fragment_pages[0]);
      record_write_data.length      = 14'(length);
      record_write_data.offset      = 13'(datagram.offset / 8);
      step();
      record_write_valid = 1'b0;
    end
    foreach (fragment_pages[i]) begin
      datagram.pages.push_back(fragment_pages[i]);
      datagram.fills.push_back(fragment_fills[i]);
    end
    datagram.fragments++;
    datagram.offset += length;
  endtask

  function automatic Datagram new_datagram();
    Datagram datagram;
    datagram = new();
    datagram.context_index = context_serial % NUM_CONTEXTS;
    context_serial++;
    return datagram;
  endfunction

  function automatic void mark_released(input Datagram datagram);
    foreach (datagram.pages[i]) begin
      if (page_released[datagram.pages[i]])
        error($sformatf("page %0d released twice by the bench", datagram.pages[i]));
      page_released[datagram.pages[i]] = 1'b1;
      released_count++;
    end
  endfunction

  // Drop a datagram: end its chain at the tail, then release it from the head, naming the tail
  task automatic drop(input Datagram datagram);
    int waited;

    if (datagram.pages.size() == 0)
      return;
    link_write(datagram.pages[$], 0, datagram.fills[$], 1'b1);
    drop_release_valid = 1'b1;
    drop_release_head  = PAGE_W'(datagram.pages[0]);
    drop_release_tail  = PAGE_W'(datagram.pages[$]);
    waited = 0;
    do begin
      step();
      waited++;
    end while (!drop_taken && waited < WAIT_LIMIT);
    drop_release_valid = 1'b0;
    if (!drop_taken)
      error("drop release never taken");
    mark_released(datagram);
  endtask

  // Complete a datagram as the gather sees it: read its records and every link of its chain, then
  // return its head page
  task automatic complete(input Datagram datagram);
    int waited;
    int expected_next;
    int offset;

    link_write(datagram.pages[$], 0, datagram.fills[$], 1'b1);

    // Read the records back
    offset = 0;
    for (int slot = 0; slot < datagram.fragments; slot++) begin
      record_read_valid   = 1'b1;
      record_read_address = {8'(datagram.context_index), 3'(slot)};
      waited = 0;
      do begin
        step();
        waited++;
      end while (!record_read_taken && waited < WAIT_LIMIT);
      record_read_valid = 1'b0;
      waited = 0;
      while (record_read_data_valid !== 1'b1 && waited < WAIT_LIMIT) begin
        step();
        waited++;
      end
      if (record_read_data_valid !== 1'b1)
        error("record read never answered");
      else if (record_read_data.offset !== 13'(offset / 8))
        error($sformatf("record %0d offset %0d, expected %0d", slot, record_read_data.offset, offset / 8));
      offset += int'(record_read_data.length);
    end

    // Follow the chain
    foreach (datagram.pages[i]) begin
      link_read_valid = 1'b1;
      link_read_page  = PAGE_W'(datagram.pages[i]);
      waited = 0;
      do begin
        step();
        waited++;
      end while (!link_read_taken && waited < WAIT_LIMIT);
      link_read_valid = 1'b0;
      waited = 0;
      while (link_read_data_valid !== 1'b1 && waited < WAIT_LIMIT) begin
        step();
        waited++;
      end
      expected_next = (i + 1 < datagram.pages.size()) ? datagram.pages[i + 1] : 0;
      if (link_read_data_valid !== 1'b1)
        error("link read never answered");
      else if (link_read_data.next_page !== PAGE_W'(expected_next) || link_read_data.fill !== 9'(datagram.fills[i])
               || link_read_data.last !== (i + 1 == datagram.pages.size()))
        error($sformatf("link of page %0d reads next %0d fill %0d last %b, expected %0d, %0d and %b",
                        datagram.pages[i], link_read_data.next_page, link_read_data.fill, link_read_data.last,
                        expected_next, datagram.fills[i], i + 1 == datagram.pages.size()));
    end

    gather_release_valid = 1'b1;
    gather_release_head  = PAGE_W'(datagram.pages[0]);
    waited = 0;
    do begin
      step();
      waited++;
    end while (!gather_taken && waited < WAIT_LIMIT);
    gather_release_valid = 1'b0;
    if (!gather_taken)
      error("gather release never taken");
    mark_released(datagram);
  endtask

  // Wait until every released page is free again
  task automatic settle();
    int waited;

    waited = 0;
    while (int'(free_pages) != NUM_PAGES - (taken_count - released_count) && waited < WAIT_LIMIT) begin
      step();
      waited++;
    end
    if (int'(free_pages) != NUM_PAGES - (taken_count - released_count))
      error($sformatf("FREE_PAGES %0d, expected %0d", free_pages, NUM_PAGES - (taken_count - released_count)));
    for (int page = 0; page < NUM_PAGES; page++) begin
      if (page_released[page]) begin
        page_released[page] = 1'b0;
        page_taken[page]    = 1'b0;
      end
    end
    taken_count    -= released_count;
    released_count  = 0;
    repeat (2) step();
    if (pages_available !== free_pages)
      error($sformatf("%0d pages available with nothing reserved, %0d free", pages_available, free_pages));
  endtask

  // Hold every free page in a datagram of one page; returns the pages taken
  task automatic fill_all(output int count);
    Datagram datagram;

    count = 0;
    while (free_pages != 0 && count <= NUM_PAGES) begin
      datagram = new_datagram();
      send_fragment(ROW_BYTES, -1, '0, -1, -1, datagram.context_index);
      if (fragment_failed_beat >= 0)
        error($sformatf("one-page fragment refused with %0d pages free", free_pages));
      add_fragment(datagram, ROW_BYTES);
      held.push_back(datagram);
      count++;
    end
    repeat (2) step();
    if (free_pages !== '0 || pages_available !== '0)
      error($sformatf("%0d pages free and %0d available after the fill", free_pages, pages_available));
  endtask

  // Drop every held datagram
  task automatic release_all();
    while (held.size() != 0)
      drop(held.pop_front());
    settle();
  endtask

  // Drop held datagrams of one page in a bank, so that the bank has that many free pages
  task automatic free_in_bank(input int bank, input int count);
    int found;
    int index;

    found = 0;
    index = 0;
    while (found < count && index < held.size()) begin
      if (bank_of(held[index].pages[0]) == bank) begin
        drop(held[index]);
        held.delete(index);
        found++;
      end else begin
        index++;
      end
    end
    if (found < count)
      error($sformatf("only %0d held pages in bank %0d", found, bank));
    settle();
  endtask

  // Take a held datagram of one page away from the given banks
  function automatic Datagram take_held(input int avoid_0, input int avoid_1);
    Datagram datagram;

    foreach (held[i]) begin
      if (bank_of(held[i].pages[0]) != avoid_0 && bank_of(held[i].pages[0]) != avoid_1) begin
        datagram = held[i];
        held.delete(i);
        return datagram;
      end
    end
    error("no held datagram outside the two banks");
    return new_datagram();
  endfunction

  // Check the outcome of the fragment just sent
  function automatic void expect_fragment(input string name, input int failed_beat, input int pages,
                                          input int early);
    if (fragment_failed_beat != failed_beat)
      error($sformatf("%s: failed at beat %0d, expected %0d", name, fragment_failed_beat, failed_beat));
    if (fragment_pages.size() != pages)
      error($sformatf("%s: %0d pages taken, expected %0d", name, fragment_pages.size(), pages));
    if (early_ends != early)
      error($sformatf("%s: %0d early page ends, expected %0d", name, early_ends, early));
    if (fragment_reported_failed)
      no_page_drops++;
    $display("alloc: %s: page banks%s, %s", name, bank_list(),
             (fragment_failed_beat >= 0) ? $sformatf("failed at beat %0d", fragment_failed_beat) : "stored");
  endfunction

  function automatic string bank_list();
    string text;

    text = "";
    foreach (fragment_pages[i])
      text = {text, $sformatf(" %0d", bank_of(fragment_pages[i]))};
    return text;
  endfunction

  initial begin
    Datagram datagram;
    int      count;
    int      open_bank;
    int      bank_a;
    int      bank_b;
    int      bank_c;
    Datagram other;

    last_taken_page = -1;
    beat_index      = 0;

    // Reset for eight cycles
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) step();
    checking = 1'b1;
    repeat (2) step();
    if (free_pages !== 10'(NUM_PAGES) || pages_available !== 10'(NUM_PAGES))
      error($sformatf("after reset %0d pages free and %0d available", free_pages, pages_available));
    $display("alloc: reset, %0d pages free", free_pages);

    // Early page end while the gather enters the open bank, with every page free
    datagram = new_datagram();
    send_fragment(1280, -1, '0, 3, 6, datagram.context_index);
    expect_fragment("early end, 1,280 bytes", -1, 6, 1);
    add_fragment(datagram, 1280);
    send_fragment(270, datagram.pages[$], '0, -1, -1, datagram.context_index);
    expect_fragment("early end, 270 bytes behind it", -1, 2, 1);
    add_fragment(datagram, 270);
    complete(datagram);
    settle();
    early_ends = 0;
    $display("alloc: early end: datagram of 8 pages gathered and released, %0d pages free", free_pages);

    // Free pages in one bank only, so that the first page change of a second fragment finds none
    fill_all(count);
    $display("alloc: filled %0d pages", count);
    open_bank = bank_of(last_taken_page);
    bank_a    = (open_bank + 3) % NUM_BANKS;
    datagram  = take_held(bank_a, open_bank);
    free_in_bank(bank_a, 2);
    send_fragment(384, datagram.pages[$], '0, -1, -1, datagram.context_index);
    expect_fragment("one free bank, 384 bytes", ROWS_PER_PAGE, 1, 0);
    add_fragment(datagram, 384);
    drop(datagram);
    settle();
    if (free_pages !== 10'd3)
      error($sformatf("FREE_PAGES %0d after the drop, expected 3", free_pages));
    release_all();
    $display("alloc: one free bank: datagram of 2 pages dropped, %0d pages free", free_pages);

    // One page in bank A and two in bank B, which the gather reads, so that the second page change
    // of a 640-byte fragment finds only the bank of its open page
    fill_all(count);
    open_bank = bank_of(last_taken_page);
    bank_a    = (open_bank + 5) % NUM_BANKS;
    bank_b    = (open_bank + 9) % NUM_BANKS;
    free_in_bank(bank_a, 1);
    free_in_bank(bank_b, 2);
    datagram = new_datagram();
    send_fragment(640, -1, NUM_BANKS'(1) << bank_b, -1, -1, datagram.context_index);
    expect_fragment("second page change, 640 bytes", 2 * ROWS_PER_PAGE, 2, 0);
    if (fragment_pages.size() == 2 && (bank_of(fragment_pages[0]) != bank_a || bank_of(fragment_pages[1]) != bank_b))
      error("second page change: pages not in banks A then B");
    add_fragment(datagram, 640);
    drop(datagram);
    settle();
    release_all();
    $display("alloc: second page change: datagram of 2 pages dropped, %0d pages free", free_pages);

    // Two pages in bank A and three in bank B: a datagram of 512 and 160 bytes takes A, B and A, and
    // its 280-byte third fragment fails at its last beat
    fill_all(count);
    open_bank = bank_of(last_taken_page);
    bank_a    = (open_bank + 2) % NUM_BANKS;
    bank_b    = (open_bank + 7) % NUM_BANKS;
    free_in_bank(bank_a, 2);
    free_in_bank(bank_b, 3);
    datagram = new_datagram();
    send_fragment(512, -1, NUM_BANKS'(1) << bank_b, -1, -1, datagram.context_index);
    expect_fragment("last beat, 512 bytes", -1, 2, 0);
    add_fragment(datagram, 512);
    send_fragment(160, datagram.pages[$], '0, -1, -1, datagram.context_index);
    expect_fragment("last beat, 160 bytes", -1, 1, 0);
    add_fragment(datagram, 160);
    send_fragment(280, datagram.pages[$], '0, -1, -1, datagram.context_index);
    expect_fragment("last beat, 280 bytes", ROWS_PER_PAGE, 1, 0);
    add_fragment(datagram, 280);
    drop(datagram);
    settle();
    release_all();
    $display("alloc: last beat: datagram of 4 pages dropped, %0d pages free", free_pages);

    // One page in each of two banks, both reserved: the gather enters the open bank, and the page is
    // not ended early because no unreserved page is left
    fill_all(count);
    open_bank = bank_of(last_taken_page);
    free_in_bank((open_bank + 4) % NUM_BANKS, 1);
    free_in_bank((open_bank + 11) % NUM_BANKS, 1);
    datagram = new_datagram();
    send_fragment(384, -1, '0, 2, 12, datagram.context_index);
    expect_fragment("no spare page, 384 bytes", -1, 2, 0);
    add_fragment(datagram, 384);
    complete(datagram);
    settle();
    release_all();
    $display("alloc: no spare page: datagram of 2 pages gathered and released, %0d pages free", free_pages);

    // Fragments of two datagrams in turn, then a fragment dropped alone for a differing key or a
    // wrong frame length: banks A (three free pages) and C (one) have one parity, B (one) the
    // other. X takes A and the next fragment B, so a first page of X that avoids only the open
    // bank would go back to A, next to X's tail.
    for (int variant = 0; variant < 3; variant++) begin
      fill_all(count);
      open_bank = bank_of(last_taken_page);
      bank_a    = (open_bank + 3) % NUM_BANKS;
      bank_b    = (open_bank + 2) % NUM_BANKS;
      bank_c    = (open_bank + 5) % NUM_BANKS;
      free_in_bank(bank_a, 3);
      free_in_bank(bank_b, 1);
      free_in_bank(bank_c, 1);
      datagram = new_datagram();
      other    = new_datagram();
      send_fragment(ROW_BYTES, -1, '0, -1, -1, datagram.context_index);
      expect_fragment("tail bank, first fragment of X", -1, 1, 0);
      add_fragment(datagram, ROW_BYTES);
      if (variant == 0) begin
        send_fragment(ROW_BYTES, -1, '0, -1, -1, other.context_index);
        expect_fragment("tail bank, fragment of Y", -1, 1, 0);
        add_fragment(other, ROW_BYTES);
      end else begin
        send_fragment(ROW_BYTES, -1, '0, -1, -1, datagram.context_index, variant == 1, variant == 2);
        expect_fragment((variant == 1) ? "tail bank, fragment of X with a differing key"
                                       : "tail bank, fragment of X with a wrong length", -1, 1, 0);
        add_fragment(other, ROW_BYTES);
      end
      if (bank_of(datagram.pages[$]) != bank_a || bank_of(other.pages[$]) != bank_b)
        error("tail bank: the first two pages are not in banks A and B");
      send_fragment(ROW_BYTES, datagram.pages[$], '0, -1, -1, datagram.context_index);
      expect_fragment("tail bank, second fragment of X", -1, 1, 0);
      add_fragment(datagram, ROW_BYTES);
      if (bank_of(datagram.pages[$]) != bank_c)
        error($sformatf("tail bank: X's second page in bank %0d, expected bank C (%0d)",
                        bank_of(datagram.pages[$]), bank_c));
      drop(datagram);
      drop(other);
      settle();
      release_all();
      $display("alloc: tail bank, variant %0d: datagrams dropped, %0d pages free", variant, free_pages);
    end

    // Every page comes back once: all 512 can be taken again, each once
    fill_all(count);
    if (count != NUM_PAGES)
      error($sformatf("%0d pages taken after every release, expected %0d", count, NUM_PAGES));
    release_all();
    $display("alloc: all pages: %0d taken once each and released, %0d pages free", count, free_pages);

    if (no_page_drops != 3)
      error($sformatf("%0d datagrams dropped as out of pages, expected 3", no_page_drops));
    $display("alloc: %0d datagrams dropped as out of pages, %0d cycles", no_page_drops, cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
