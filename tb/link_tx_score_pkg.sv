`timescale 1ns/1ps

package link_tx_score_pkg;

  import link_tx_flit_pkg::*;

  localparam int MAX_VC = 16;
  localparam int PRINT_LIMIT = 40;

  int error_count = 0;
  string test_name = "";
  bit judging = 0;

  localparam int RING = 1024;

  // rings, because an array of queues is not handled reliably by the simulator
  word_t expected[MAX_VC][RING];
  int ring_head[MAX_VC];
  int ring_count[MAX_VC];
  int taken_words[MAX_VC];
  int delivered_words[MAX_VC];
  int discarded_words = 0;

  // outputs are not judged before the first reset has acted
  function automatic void fail(string message);
    if (!judging)
      return;
    error_count++;
    if (error_count <= PRINT_LIMIT)
      $display("BENCH FAIL at %0.3f ns in %s: %s", $realtime, test_name, message);
  endfunction

  function automatic void note(string message);
    $display("%0.3f ns %s", $realtime, message);
  endfunction

  // words in flight per vc
  function automatic void push_word(input int vc, input word_t word);
    if (ring_count[vc] == RING) begin
      fail($sformatf("vc %0d: more than %0d words in flight", vc, RING));
      return;
    end
    expected[vc][(ring_head[vc] + ring_count[vc]) % RING] = word;
    ring_count[vc]++;
    taken_words[vc]++;
  endfunction

  function automatic void deliver_word(input int vc, input word_t word);
    word_t head;
    if (vc >= MAX_VC) begin
      fail($sformatf("word delivered on vc %0d", vc));
      return;
    end
    if (ring_count[vc] == 0) begin
      fail($sformatf("vc %0d: word %h... delivered but none is queued", vc, word[511:448]));
      return;
    end
    head = expected[vc][ring_head[vc]];
    ring_head[vc] = (ring_head[vc] + 1) % RING;
    ring_count[vc]--;
    delivered_words[vc]++;
    if (head !== word)
      fail($sformatf("vc %0d word %0d: got %h... expected %h...", vc, delivered_words[vc] - 1,
                     word[511:448], head[511:448]));
  endfunction

  function automatic void score_restart();
    for (int v = 0; v < MAX_VC; v++) begin
      ring_head[v] = 0;
      ring_count[v] = 0;
      taken_words[v] = 0;
      delivered_words[v] = 0;
    end
    discarded_words = 0;
  endfunction

  function automatic void discard_all();
    for (int v = 0; v < MAX_VC; v++) begin
      discarded_words += ring_count[v];
      ring_count[v] = 0;
    end
  endfunction

  function automatic int words_pending(input int vc);
    return ring_count[vc];
  endfunction

  function automatic int total_pending();
    int total;
    total = 0;
    for (int v = 0; v < MAX_VC; v++)
      total += ring_count[v];
    return total;
  endfunction

endpackage
