=======================================
Mutant runs and the remaining survivors
=======================================

The sign-off command draws 30 mutants over all modules and 20 in control
logic at each level. The benches were extended until both bars held. The
figures below are from the landing check run on commit 2008a2a
(signoff --only mutants, -j 6), and from the run after the scorer's code input
register was added (Firozabad-CFE specification, section 13.1), with make
mutants at -j 4.

=============  ==============  ================  =================  ==========
Level          RTL             All (bar 85%)     Control (bar 70%)  Run time
=============  ==============  ================  =================  ==========
fetch_channel  2008a2a         27 of 30, 90.0%   17 of 20, 85.0%    66 s
fetch_channel  input register  27 of 30, 90.0%   17 of 20, 85.0%    102 s
cfe_top        2008a2a         26 of 30, 86.7%   19 of 20, 95.0%    456 s
cfe_top        input register  26 of 30, 86.7%   20 of 20, 100%     708 s
cfe_top        2f9bafd         26 of 30, 86.7%   20 of 20, 100%     670 s
=============  ==============  ================  =================  ==========

Row 2f9bafd is the landing check on the scorer's layer-boundary repair and the
bench runs last_cluster and short_layers (-j 4). Its top draw left the same four
partition survivors.

The draw follows the synthesized design, so the top's draw changed with the
scorer. Three mutants fell in the new input register and code_ready logic
(code_ready stuck at 0, input_valid inverted, code_take stuck at 1 in the code
register's next state), and the bench caught all three. The top's four survivors
of the draw over all modules are the partition survivors listed below, and the
tile_buffer.sv survivor of the earlier control draw was not drawn this time. The
partition's RTL and bench are unchanged, and so are its draw and its survivors.

Tests added against earlier survivors: every layer register written in two
orders and read back, reset values after core_rst_n (which found the
TABLE_DATA staging words surviving a core reset, since fixed), a test-mode
segment on scan_clk, an address held across a core reset, and a memory reset
at its minimum length with the flush ended at once.

The survivors that remain were each examined against the RTL. None was
caught by a further test, and each is listed here as a weakness of the
benches rather than removed.

==========================================  ==========================================================
Survivor                                    Why no port-level test sees it
==========================================  ==========================================================
fetch_channel.sv: beat_fifo_hold ignored    desc_ready and stat_ch_ready rise a few cycles earlier,
in channel_ready (both levels)              while the beat FIFO's write side is already free; the
                                            interface gives no timing that would catch it
gray_fifo.sv: release_request inverted      the request toggles again, but both pointers still end at
                                            zero
gray_fifo.sv: wr_hold held low in the       a later or extra reset handshake; the only effect is a
hold term; wr_seen inverted (top)           later stat_ch_ready
fetch_tracker.sv: stop ignored in           needs a stop pulse one channel cycle long, which the
entry_discard                               minimum reset lengths rule out
fetch_packer.sv: wr_ready stuck at 1 in     the pair arbiter serves a waiting word within one cycle,
word_free (top)                             and a packer cannot build its next word in that cycle
tile_buffer.sv: read_here stuck at 1        adds SRAM reads whose data no output uses
==========================================  ==========================================================
