SYN-flood admission unit: interface
===================================

Top-level ports of ``syn_admit``
--------------------------------

====================  ===  =====  ========  ===========================================
port                  dir  width  clock     note
====================  ===  =====  ========  ===========================================
``clk``               in   1                core clock, 0.909 ns
``ring_clk``          in   1                ring clock, 10 ns, asynchronous to ``clk``
``scan_clk``          in   1                shift clock, 10 ns
``rst_n``             in   1                core reset, asynchronous, active low
``ring_rst_n``        in   1                ring reset, asynchronous, active low
``test_mode``         in   1                static; 1 in shift mode
``scan_en``           in   1      scan_clk  shift enable
``scan_in``           in   8      scan_clk  one bit a chain
``scan_out``          out  8      scan_clk  one bit a chain
``req_valid``         in   1      clk
``req_ready``         out  1      clk       from a register
``req_data``          in   416    clk       request word
``verdict_valid``     out  1      clk       from a register
``verdict_ready``     in   1      clk
``verdict_data``      out  96     clk       verdict word, from a register
``ring_in_valid``     in   1      ring_clk
``ring_in_data``      in   8      ring_clk
``ring_out_valid``    out  1      ring_clk  from a register
``ring_out_data``     out  8      ring_clk  from a register
====================  ===  =====  ========  ===========================================

A transfer happens on a rising ``clk`` edge at which valid and ready are both
high. Only a transfer takes a request, and a request that is not taken may be
held or withdrawn. ``verdict_valid`` stays high and ``verdict_data`` steady
until the transfer.

Ports of ``syn_shard``
----------------------

=====================  ===  =====  ========  ==========================================
port                   dir  width  clock     note
=====================  ===  =====  ========  ==========================================
``clk``                in   1                core clock (``scan_clk`` in shift mode)
``ring_clk``           in   1                ring clock (``scan_clk`` in shift mode)
``rst_n``              in   1      clk       core reset, synchronous, active low
``ring_rst_n``         in   1      ring_clk  ring reset, synchronous, active low
``xring_rst_n``        in   1      clk       ring reset seen in the core domain
``xcore_rst_n``        in   1      ring_clk  core reset seen in the ring domain
``test_mode``          in   1                static
``scan_en``            in   1
``scan_in``            in   4                one bit a chain
``scan_out``           out  4                one bit a chain
``req_valid``          in   1      clk       one request for this shard
``req_data``           in   442    clk       dispatch word, below
``req_credit``         out  1      clk       one pulse for each input FIFO entry freed
``res_valid``          out  1      clk       one verdict
``res_data``           out  93     clk       verdict word without the shard field
``res_credit``         in   1      clk       one pulse for each pair FIFO entry freed
``cfg_ready``          out  1      clk       sweep done and a valid current secret
``ring_in_valid``      in   1      ring_clk
``ring_in_data``       in   8      ring_clk
``ring_out_valid``     out  1      ring_clk  from a register
``ring_out_data``      out  8      ring_clk  from a register
=====================  ===  =====  ========  ==========================================

The dispatch word:

==========  ==========  ============================================
field       bits        meaning
==========  ==========  ============================================
tag         15:0
tenant      25:16
v6          26
proto       34:27
src_addr    162:35      IPv4 upper bits already zero
dst_addr    290:163     IPv4 upper bits already zero
src_port    306:291
dst_port    322:307
ack         354:323
kind        356:355     0 SYN, 1 ACK, 2 bad flags
mss         372:357
wscale      376:373
sack_ok     377
set         385:378
fp          441:386     56-bit fingerprint
==========  ==========  ============================================

``res_data`` is the verdict word with bits 87:85 (shard) left out:
``res_data[84:0]`` is verdict bits 84:0 and ``res_data[92:85]`` is the set.
The pair merge inserts the shard number.

The top starts with four request credits for each shard, and a shard starts
with four result credits. Both counters are reset by the core reset, which
every level leaves in the same cycle.

Ring registers
--------------

Config write (op 0) to a shard:

========  ===============  =====  =========  =========================================
register  name             bits   reset      meaning
========  ===============  =====  =========  =========================================
0         tick_period      24     0          core cycles per tick; 0 stops the tick,
                                             and 1 to 127 are for tests only
1         expiry           7      64         entry lifetime in ticks
2         slot_ticks       8      1          ticks per cookie time slot; 0 stops
                                             the slot
3         walk_period      16     256        core cycles per timer visit of the
                                             walk; 0 acts as 1
========  ===============  =====  =========  =========================================

The aging walk makes three visits every tick besides its timer's, which
keeps every expired entry expired when ``tick_period`` is at least 128. A
shorter tick runs the cookie time slot fast for tests, and entries can then
come back to life after 256 ticks. A value wider than its register is cut to
the register's low bits. A config
write to the head node, or to an unlisted register, changes nothing. A limits
write (op 2) sets a tenant's quota, burst and rate and fills its bucket
(tokens = burst); its count is kept.
