Top placed on the stand-in slice
================================

The top's flow ran on a stand-in top of six stand-in slices, with the slice's abstract (LEF and
Liberty written from the placed slice, one corner a session). Floorplan first stopped in the grid:

::

    [WARNING PDN-0178] Remaining channel (457.5120, 236.5920) - (479.2320, 238.6890) on M5 for nets: VDD
    [ERROR PDN-0179] Unable to repair all channels.

The rows north of the slices were only 2 um tall and could take no M5 strap. The core now ends at
the slices' north edge, since the MAC pins there need no cells. Placement then finished and the
flow gate failed in every mode:

::

    Warning: There are 28 unconstrained endpoints.
      slice[5].u_slice/core_rst_n
    [ERROR PSM-0025] VDD does not contain any terminals

The slice's views have no check at its reset pins, which it synchronizes inside, so the top bounds
the reset paths to those pins with ``set_max_delay -to``. The top's M9 straps, where the bumps
land, are now its supply pins. The stand-in's own ``scan_out`` had no arc in its views, which the
real slice, whose ``scan_out`` is tied low, shares until the chains are stitched.
