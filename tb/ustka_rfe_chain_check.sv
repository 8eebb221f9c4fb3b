// Chain bank check

// Bound into the top-level testbench by make bench only. It reads the link memory's write ports
// inside dut, which the netlist benches do not have, so design.json does not name it.
module ustka_rfe_chain_check;
  import rfe_pkg::*;

  // Report the first few in full and count the rest, so that the run's other checks still finish
  localparam int REPORT_LIMIT = 5;

  int links_checked;
  int fragment_links;
  int same_bank_links;

  function automatic logic [BANK_W-1:0] bank_of(input logic [PAGE_W-1:0] page);
    return page[PAGE_W-1:SLOT_W];
  endfunction

  // Check one link write against the bank rule
  task automatic check_link(input string place, input logic [PAGE_W-1:0] page, input link_entry_t entry);
    if (entry.last)
      return;
    links_checked++;
    if (bank_of(page) != bank_of(entry.next_page))
      return;
    same_bank_links++;
    if (same_bank_links <= REPORT_LIMIT) begin
      ustka_rfe_tb.fail($sformatf("chain links page %0d (bank %0d, slot %0d) to page %0d (bank %0d, slot %0d) %s",
                                  page, bank_of(page), page[SLOT_W-1:0], entry.next_page,
                                  bank_of(entry.next_page), entry.next_page[SLOT_W-1:0], place));
    end
  endtask

  initial begin
    links_checked = 0;
    fragment_links = 0;
    same_bank_links = 0;
  end

  // Judge the link writes at the falling edge, like the bench's handshakes
  always @(negedge ustka_rfe_tb.clk) begin
    if (ustka_rfe_tb.dut.u_alloc.rst_n === 1'b1) begin
      if (ustka_rfe_tb.dut.u_alloc.u_link.writer_valid === 1'b1) begin
        check_link("inside a fragment", ustka_rfe_tb.dut.u_alloc.u_link.writer_page,
                   ustka_rfe_tb.dut.u_alloc.u_link.writer_entry);
      end
      if (ustka_rfe_tb.dut.u_alloc.u_link.context_valid === 1'b1) begin
        if (!ustka_rfe_tb.dut.u_alloc.u_link.context_entry.last)
          fragment_links++;
        check_link("between fragments", ustka_rfe_tb.dut.u_alloc.u_link.context_page,
                   ustka_rfe_tb.dut.u_alloc.u_link.context_entry);
      end
    end
  end

  // Report the count before the bench's verdict
  always @(posedge ustka_rfe_tb.finishing) begin
    $display("chain check: %0d links checked, %0d of them between fragments, %0d in one bank", links_checked,
             fragment_links, same_bank_links);
  end

endmodule

bind ustka_rfe_tb ustka_rfe_chain_check u_chain_check ();
