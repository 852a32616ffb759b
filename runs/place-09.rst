Density screen over the transit FIFO's centre
=============================================

After cts-08 and cts-09, the other lever on drt-05's hot box is the placement density there. This
experiment put a partial placement blockage of 45% over x 78 to 101 um, y 276 to 327 um (23 by
51 um around the box, smaller than place-08's 32 by 60 um) after the tap cells, through an added
floorplan hook in a build folder of its own, and placed the slice of commit 8cb65f5 on 8 threads.
The hook was not kept.

::

    screen: partial blockage at 45% over x 78 to 101, y 276 to 327 um
    [INFO GPL-0101]    Iter: 1013, overflow: 0.195, keep resizer changes at: 1, HPWL: 718093910
    worst slack max -3.54
    [INFO DPL-0034] Detailed placement failed on the following 51 instances:
    [INFO DPL-0035]  u_transit_fifo/g_word\[38\].word\[17\]$_DFF_P_
    [ERROR DPL-0036] Detailed placement failed.

Global placement ended with 718 mm of wire against 694 mm without the screen (3.4% more) and
setup at -3.5 ps after the placement repair. Legalisation then failed on 51 transit FIFO registers,
so there is no database. The legaliser here holds cells to the blockage's density as well, which
the global placer had not met. A screen would need to be given to global placement alone and taken
off before legalisation, or be replaced by cell padding on the transit FIFO's cells. Neither was
tried in this session.
