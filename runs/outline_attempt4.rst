.. ============================================================================
.. outline_attempt4.rst : outline attempt 4, runs 90 to 95
.. ============================================================================

================================================================
mooreite-tc: Outline attempt 4, networks at x = k, runs 90 to 95
================================================================

1 Arrangement
=============

After attempt 2 the L was 7.668 mm\ :sup:`2` (run 79), bound by the network
region, which needs about 600 um of the long leg's strip, so that the strip
under the notch is s = 300 um. Attempt 4 moves the networks to x = k, where
the hub block's northeast corner meets the strip, so that the long leg's
strip should no longer have to hold the whole network region. Slice 1 is
placed in FN and slice 2 in S, which puts their network groups at their west
ends beside slice 0's, and their port groups at their east ends. Slice 3 stays
in S, with its network group at the notch's inner corner. The AXI4 pins move
to the notch's west edge, read address first from the corner, since the
notch's south edge west of cut N holds only about nine pins.

The target geometry is derived in Floorplan and Budgets, Section 5.1: k =
1,180.8 um gives an L of 6.971 mm\ :sup:`2`, the strip under the notch is
sized at s = 243 um from cut N's 1,123 wires, the long leg's strip is 2s =
486 um against 436 um needed at cut E, and the slice is at most 1,173.6 x
930.24 um.

2 Runs
======

Run 90 is the slice at the target outline with the cells of run 79, for the
trial only. Runs 91 to 95 are the top at k = 1,180.8 um through global
routing, each with the hub logic split another way. All are built from
``runs/attempt4.patch`` applied to commit dffc554 (runs 92 to 95 with the
settings below). The runs are listed below.

.. table:: Table 1. Runs of attempt 4

   =====  ===========================================  ============================  ==========
   Run    Hub logic                                    Overflow at global routing    WNS (ns)
   =====  ===========================================  ============================  ==========
   90     Slice, 1,170.24 x 929.88 um, 67.7 % (est.)   7,089 tracks on 4,015 edges   -0.223
   91     Networks across x = k (0.4 of the region     22,782 tracks on 13,642       -0.930
          west of it), fill path and AXI4 master in    edges
          the hub block's northeast corner
   92     Networks and fill path east of x = k, AXI4   27,120 tracks on 14,429       -0.019
          master in the corner                         edges
   93     All east of x = k, the AXI4 master's         78,229 tracks on 36,391       -2.908
          address table and BASE look-up in the hub    edges
          block
   94     All east of x = k, up to 150 um from the     36,180 tracks on 18,186       -1.873
          notch                                        edges
   95     Networks across x = k, fill path and AXI4    28,565 tracks on 16,644       -1.159
          master east of them                          edges
   =====  ===========================================  ============================  ==========

Run 90's slice holds 0.3219 mm\ :sup:`2` of placed cells in 0.5063
mm\ :sup:`2` of core less SRAMs and halos, about 67.7 % once routed. Its
global routing left 4,015 gcell edges over capacity against 1,149 in run 79,
and detailed routing stopped with 2,318 shorts (``RCX-0577``). The top reads
an abstract written from the slice's global-routing database with run 79's
timing views, so its slack is an estimate.

3 Wires at the cuts
===================

The use of each layer's tracks at the four cuts, at global routing, is listed
below. Cut W crosses the strip at x = k, cut E between slices 1 and 2, cut N
at the west edge of slice 3, and cut H runs along the hub block's north edge,
where wires cross upright on Metal2 and Metal4.

.. table:: Table 2. Track use at global routing (%)

   =====  ======================  ======================  ======================  ======================
   Run    W: Metal1, 3, 5         E: Metal1, 3, 5         N: Metal1, 3, 5         H: Metal2, 4
   =====  ======================  ======================  ======================  ======================
   79     14.5, 53.1, 60.5        23.9, 71.4, 70.8        34.7, 64.9, 66.2        40.4, 51.0
   91     22.3, 98.6, 98.5        24.4, 47.5, 44.6        47.2, 85.1, 76.6        51.1, 64.2
   92     13.8, 89.5, 90.9        24.9, 70.2, 62.0        45.6, 81.4, 75.6        53.3, 64.8
   93     42.5, 105.9, 104.9      23.1, 40.7, 44.3        47.4, 82.6, 76.8        68.3, 82.0
   94     14.4, 87.5, 91.7        29.5, 78.0, 65.4        46.8, 82.7, 75.7        38.2, 49.6
   95     20.9, 101.4, 101.4      24.6, 72.0, 64.2        45.0, 84.6, 76.1        40.7, 53.0
   =====  ======================  ======================  ======================  ======================

Run 79's strip is 616 um high in the long leg and 308 um under the notch,
attempt 4's 491 um and 246 um. The overflow of every run lies within about
400 um of x = k, in the strip and in the slices' pin rows beside it. The
overflow of run 91 by bins of 100 um (x across from 900 um, y from 900 um
up, tracks short) reads::

    y = 1400   6  233  779  641  603   60
    y = 1300  13  214 1274  965  574   89
    y = 1200  12   47 1069 1410  850  217
    y = 1100  59   43  645 1135  960  415
    y = 1000  38   30  641 1547 1197  539
    y =  900  59   91  851 1566 1002  551
            x = 900 ... 1400

Run 91's worst path runs from the port stage of pipe 2 to slice 2's port
group at its east end, -0.930 ns, because the port groups of pipes 1 and 2
now leave from the slices' far ends. Sixteen of its twenty worst paths run
from the return network's settings to slice 3, which is now as far from the
networks as slice 0 was in run 79, down to -0.731 ns across the overflowed
strip. No register stage may be added to them (Design Review, R30). Run 92 came within 0.019 ns, but with
5,603 gcell edges short of tracks. The picture of run 91's placement is
``doc/pictures/attempt4_placed.png``.

4 Cause
=======

The networks must stand where the network groups meet, and every wire of
slices 1 to 3 can reach the hub block only across x = k inside the strip,
since slice 2 stands east of the hub block below the strip. Cut W therefore
carries the port groups of pipes 1 to 3 (1,014 wires) and, with the networks
east of x = k, slice 0's network group (773), or with the networks in the hub
block the network groups of slices 1 to 3 (2,319). Splitting the networks
between the two places only moves wires from one term to the other. At
global routing cut W carried 2,265 to 2,963 wires, against 1,170 tracks on
each of Metal3 and Metal5 in a strip of 491 um, and the region round x = k
also holds the networks' cells and their own wiring. The hub block's north
edge was never the limit (Metal4 at most 82 %, run 93).

Moving parts of the AXI4 master into the hub block made it worse (run 93),
because its address table is written and read across x = k. The strip under
the notch carried 81 to 85 % of its Metal3 tracks at global routing in every
run, above the 77.8 % that detailed routing has carried there (run 38), so
s = 243 um is itself at the limit of what is known to route.

5 Result
========

Attempt 4 misses. At k = 1,180.8 um the long leg's strip is 2s = 491 um,
and at x = k it must carry about 2,000 wires that pass through (the port
groups of pipes 1 to 3 and one slice's network group, or more) beside the
networks. Every split of the hub logic overflowed there at global routing,
so no run was taken on to detailed routing. The term of k that binds is
still s, through the long leg's strip, which needs about 600 um wherever the
networks stand. At s = 300 um the slice would have to be at most 1,173.6 x
873.24 um, a core of about 1.01 mm\ :sup:`2`, which leaves 0.45
mm\ :sup:`2` beside the SRAMs and their halos, room at 62 % for 0.28
mm\ :sup:`2` of routed cells against the 0.2851 mm\ :sup:`2` that synthesis
gives before any tree or repair. The best routed outline was then 7.668
mm\ :sup:`2` (run 79). The slice area recovery took it to 7.491
mm\ :sup:`2` in the outline of attempt 2 (run 98, run record The recovered
slice in the L of attempt 2).
