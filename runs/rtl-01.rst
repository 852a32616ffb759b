RTL check on the rebuilt slice: the descriptor word's top byte
=============================================================

signoff-05 failed sign-off's ``rtl`` check on final-03 with 3 outputs (``mac_tx_tkeep[1:3]``) and
1,595 of 17,715 register next states differing from the RTL, while ``equiv`` passed. Its report
folder was lost with that machine, so the check was run again with ``--only rtl`` on copies of the
drt-08 build's databases, each under a throw-away configuration with the entries of
``signoff/cfw_slice.toml``.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Outputs proved
     - Registers proved
     - Random cycles
   * - synthesis (``1_synth``)
     - 217 of 217
     - 17,836 of 17,869
     - 9 differences, at ``u_desc_sram.u_macro/wd_in[56:63]`` in cycle 0
   * - placement, clock tree, global and detailed route, final (final-04)
     - 217 of 217
     - 17,836 of 17,869
     - the same 9

On final-04 itself, ``signoff run --only rtl`` (run rtl-final04) gave the same picture: 6 of 7
items pass, and the random runs find the 9 differences at ``wd_in[56:63]`` in cycle 0.

The databases from the clock tree stage on were read after the flow's net renaming, since a net
that shares its name with a cell stops the netlist reader. The ``mac_tx_tkeep`` difference did not
appear on any of them, and the register count (17,869 against 17,715) shows that signoff-05 read a
different netlist. Its cause stays unread.

The difference that does appear is a reading one. The local uplink commits descriptors with their
top byte at 0, and the queue manager loads them into ``desc_write_data`` on ``commit_valid`` only,
with no reset. In the RTL the top byte holds its power-up value until the first commit, and
synthesis ties the register to 0, so the check, which starts the RTL from random states, sees the
SRAM's write data differ in cycle 0. Every write stores 0 in both, since ``desc_write`` rises with
the first load, and the top byte of the read data is never used. A ``[[retimed]]`` entry for the 16
registers left the same 9 differences.

The queue manager now drives the top byte as a constant and holds the 56 descriptor bits in a
register of their own. On a netlist synthesized from that RTL, ``--only rtl`` passes all 7 items
(217 of 217 outputs, 17,844 of 17,861 registers and 630 of 630 macro inputs proved, no difference
in the random cycles), and the slice's design, bench (16 of 16), mutants and coverage checks pass
(runs fn-slice and cov-slice). The layout has not been rebuilt on it.
