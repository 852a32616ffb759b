Sign-off's gate-level check again, with signoff 1.6d
=====================================================

The tool row for the slice's gate-level check was tried again with signoff 1.6d, which this
machine now has. No final netlist of the second pass exists yet, so the run used a configuration
that differs from ``signoff/cfw_slice.toml`` only in its database, the clock tree stage's
``4_cts.odb`` of cts-10 in place of ``6_final.odb`` (the file was not committed)::

    signoff run signoff/cfw_slice_try.toml --only gatesim -j 2

It ran for 918 s on two threads beside the slice's detailed route, and failed::

    FAIL  gatesim      0 of 13 items passed, 918 s
      error final/build: yosys exited with 1: .../layout/final.v:159113: ERROR: Cannot add cell
        `\u_egress/scan_hold_018711' because a signal with the same name was already created at
        .../layout/final.v:88667.7-88667.33!
      fail synth/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL, ...

On the synthesized netlist every run fails as in gatesim-slice-01. The workload's log shows the
first register write over the ring without a response, so the ring node still forwards the first
request::

    [4443.3 ns] ERROR: ring: write of 108 got no response

The tool row stands, with ``make slice-gatesim`` in its place.

The netlist written from the clock tree stage's database could not be read at all. The scan input
hold step gives each buffer a cell name and a net name from the same prefix (``scan_hold_N``), and
insert_buffer numbers both from one counter, so 297 nets carry the name of another inserted cell.
A Verilog netlist cannot declare a wire and an instance of one name in one module. Commit
``flow/net_names.tcl`` renames such nets in the routed database of both levels before the filler
cells, so the final netlists are readable. On a copy of cts-10's database it renamed 297 nets, and
a second session then found no net sharing a cell's name. The final netlist of the slice has not
been simulated by sign-off's check, since it does not exist yet.
