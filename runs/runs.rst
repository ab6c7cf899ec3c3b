Runs
====

Each row is one run of the flow. Setup is at the slow corner (SS, 0.63 V,
100 C, 5% OCV, 30 ps setup uncertainty) and hold at the fast corner once a
clock tree exists, both from the flow's own reports. Cell counts and cell area
leave out taps, fill and macros. Die and core areas are those of the level.
DRC is the router's marker count. Runs before route-3 were made with the
flow of their day; their sources are named by commit.

.. csv-table::
   :header: Run, Sources, Level, Stage, Cells, Cell area (um2), Core (um2), Die (um2), WNS (ps), TNS (ps), Hold (ps), Overflow, DRC

   trial-16, before 05757f0, slice, placement, "18,295", not kept, "5,736", not kept, +39.8, 0, not run, not run, not run
   trial-32, e678834, slice, placement, "19,888", not kept, "6,318", "6,423", +43.5, 0, not run, not run, not run
   trial-32, e678834, top, placement, "6,293", not kept, not kept, "63,039", +99.4, 0, not run, not run, not run
   route-1, 6290794, slice, clock tree, "21,577", "3,064", "6,318", "6,423", +16.5, 0, +13.5, not run, not run
   route-1, 6290794, slice, global route, "21,870", "3,085", "6,318", "6,423", +10.5, 0, +15.0, 0, not run
   route-1, 6290794, slice, "detailed route, stopped", "21,870", "3,085", "6,318", "6,423", not run, not run, not run, 0, 25 after 9 passes
   fe-22, a1d07b0, slice, placement, "19,861", not kept, "6,318", "6,423", +37.0, 0, not run, not run, not run
   fe-52, a1d07b0 with the decoder west, slice, placement, "19,906", not kept, "6,318", "6,423", +13.7, 0, not run, not run, not run
   grt-195, 6fdb0f7, slice, global route, "21,786", "3,080", "6,318", "6,423", +15.7, 0, +3.8, 0, not run
   grt-192, 6fdb0f7 with an 8 um band, slice, global route, "21,688", not kept, "6,232", "6,336", not run, not run, not run, 476, not run
   grt-192b, 1c5f720, slice, global route, "22,043", "3,097", "6,232", "6,336", +17.1, 0, +14.3, 0, not run
   route-2, 88cb0b2, slice, global route, "21,633", "3,069", "6,232", "6,336", +13.0, 0, +14.5, 0, not run
   route-2, 88cb0b2, slice, "detailed route, stopped", "21,633", "3,069", "6,232", "6,336", not run, not run, not run, 0, 270 after 9 passes
   route-3, d36c0f6, slice, "detailed route, stopped", "20,663", "2,999", "6,232", "6,336", not run, not run, not run, 0, 246 after 7 passes
   route-3, 1341825, slice, clock tree, "20,519", "2,988", "6,232", "6,336", +21.5, 0, +8.5, not run, not run
   route-3, 1341825, slice, global route, "20,663", "2,999", "6,232", "6,336", +10.3, 0, +10.0, 0, not run
   route-3, 1341825, slice, "detailed route, extracted", "20,663", "2,999", "6,232", "6,336", +17.8, 0, +7.4, 0, 0 after 8 passes
   route-3, 1341825, top, global route, "7,564", 933, "61,307", "61,416", +110.4, 0, +10.0, 0, not run
   route-3, 1341825, top, "detailed route, extracted", "7,564", 933, "61,307", "61,416", +124.9, 0, +1.3, 0, 0 after 5 passes
   route-4, a892dff, slice, clock tree, "20,689", "2,996", "6,232", "6,336", +8.5, 0, +9.1, not run, not run
   route-4, a892dff, slice, global route, "20,830", "3,007", "6,232", "6,336", +10.4, 0, +10.0, 0, not run
   route-4, a892dff, slice, "detailed route, extracted", "20,830", "3,007", "6,232", "6,336", +21.8, 0, +5.7, 0, 0 after 7 passes
   route-4, a892dff, top, global route, "7,399", 940, "61,307", "61,416", +128.4, 0, +10.1, 0, not run
   route-4, a892dff, top, "detailed route, extracted", "7,399", 940, "61,307", "61,416", +144.3, 0, +2.1, 0, 0 after 4 passes
   route-5, 08d6fe9, slice, clock tree, "20,577", "2,974", "6,232", "6,336", +15.1, 0, +8.5, not run, not run
   route-5, 08d6fe9, slice, global route, "20,767", "2,988", "6,232", "6,336", +9.9, 0, +10.1, 0, not run
   route-5, 08d6fe9, slice, "detailed route, extracted", "20,767", "2,988", "6,232", "6,336", +31.7, 0, +6.6, 0, 0 after 10 passes
   route-5, 08d6fe9, top, "detailed route, extracted", "6,961", 892, "61,307", "61,416", +132.1, 0, +3.2, 0, 0
   route-6, af9ef08, slice, clock tree, "20,729", "3,001", "6,232", "6,336", +8.1, 0, +8.5, not run, not run
   route-6, af9ef08, slice, global route, "20,898", "3,015", "6,232", "6,336", +5.3, 0, +10.0, 0, not run
   route-6, af9ef08, slice, "detailed route, extracted", "20,898", "3,015", "6,232", "6,336", +14.1, 0, +5.6, 0, 0 after the repair stage
   route-7, fd1c2fb, slice, clock tree, "20,778", "3,008", "6,232", "6,336", +6.8, 0, +8.4, not run, not run
   route-7, fd1c2fb, slice, global route, "20,925", "3,020", "6,232", "6,336", -8.7, -16.6, +9.8, 0, not run
   route-7, fd1c2fb, slice, "detailed route, extracted", "20,925", "3,020", "6,232", "6,336", +11.6, 0, +5.7, 0, 0 after the repair stage
   route-7, 097c3ca, top, "detailed route, extracted", "7,413", 927, "61,307", "61,416", +84.6, 0, -0.2, 0, 0
   route-8, 6121022, top, clock tree, "7,334", 921, "61,307", "61,416", +17.7, 0, +10.7, not run, not run
   route-8, 6121022, top, global route, "7,834", 965, "61,307", "61,416", +90.0, 0, +20.1, 0, not run
   route-8, 6121022, top, "detailed route, extracted", "7,834", 965, "61,307", "61,416", +109.4, 0, +9.8, 0, 0 after 4 passes
   route-9, f7d6bfb, slice, global route, "20,689", "2,959", "6,232", "6,336", +15.9, 0, +8.8, 0, not run
   route-9, f7d6bfb, slice, "ECO, extracted", "20,689", "2,959", "6,232", "6,336", +28.3, 0, +7.3, 0, 0 after the repair stage
   route-9, f7d6bfb, top, global route, "9,098", "1,061", "61,307", "61,416", +70.2, 0, +34.1, 0, not run
   route-9, f7d6bfb, top, "ECO, extracted", "9,098", "1,061", "61,307", "61,416", +85.4, 0, +22.4, 0, 0 after the repair stage
   route-10, ee95dcd, slice, global route, "20,689", "2,959", "6,232", "6,336", +15.9, 0, +8.8, 0, not run
   route-10, ee95dcd, slice, "ECO, extracted", "20,693", "2,959", "6,232", "6,336", +27.6, 0, +7.2, 0, 0 after the ECO's route
   route-10, ee95dcd, top, global route, "8,939", "1,049", "61,307", "61,416", +104.4, 0, +34.0, 0, not run
   route-10, ee95dcd, top, "ECO, extracted", "8,939", "1,049", "61,307", "61,416", +119.9, 0, +22.2, 0, 0 after the repair stage
   route-12, 5fedcb3, slice, "ECO, extracted", "20,693", "2,959", "6,232", "6,336", +27.6, 0, +7.2, 0, 0 after the ECO's route
   route-12, 5fedcb3, top, global route, "8,939", "1,049", "61,307", "61,416", +104.4, 0, +34.0, 0, not run
   route-13, 200039a with the top clock file of the next commit, slice, global route, "20,981", "2,998", "6,232", "6,336", +4.8, 0, +10.0, 0, not run
   route-13, 200039a with the top clock file of the next commit, slice, "ECO, extracted", "20,986", "2,998", "6,232", "6,336", +27.0, 0, +8.2, 0, 2 after the repair stage
   route-13, 200039a with the top clock file of the next commit, top, global route, "7,605", 962, "61,307", "61,416", +48.8, 0, +10.2, 0, not run
   route-13, 200039a with the top clock file of the next commit, top, "ECO, extracted", "7,629", 964, "61,307", "61,416", +57.0, 0, +8.8, 0, not run
   route-14, a6557e5, slice, global route, "20,966", "2,997", "6,232", "6,336", +9.8, 0, +10.0, 0, not run
   route-14, a6557e5, slice, "ECO, stopped", "20,966", "2,997", "6,232", "6,336", not run, not run, not run, 0, 0 after 10 passes; the ECO's route stopped (DRT-1231)
   route-15, cf59007, slice, global route, "20,966", "2,997", "6,232", "6,336", +9.8, 0, +10.0, 0, not run
   route-15, cf59007, slice, "ECO, extracted", "20,974", "2,998", "6,232", "6,336", +30.5, 0, +7.5, 0, 0 after the ECO's route
   route-15, cf59007, top, global route, "7,608", 962, "61,307", "61,416", +74.2, 0, +10.8, 0, not run
   route-15, cf59007, top, "ECO, extracted", "7,609", 962, "61,307", "61,416", +79.2, 0, +13.7, 0, 0 after the ECO's route
   route-16, 551c11d, slice, global route, "20,966", "2,997", "6,232", "6,336", +9.8, 0, +10.0, 0, not run
   route-16, 551c11d, slice, "ECO, extracted", "20,974", "2,998", "6,232", "6,336", +30.5, 0, +7.5, 0, 0 after the ECO's route
   route-16, 551c11d, top, global route, "7,608", 962, "61,307", "61,416", +74.2, 0, +10.8, 0, not run
   route-16, 551c11d, top, "ECO, extracted", "7,609", 962, "61,307", "61,416", +78.9, 0, +13.7, 0, 0 after the ECO's route
   rev2-1, 66e059d with scratch trials, slice revision 2, "metal-only ECO, scratch route", "20,974", "2,998", "6,232", "6,336", not run, not run, not run, not run, "2, then 1, then 144"
   rev2-2, 66e059d with branches and two passes, slice revision 2, "metal-only ECO, extracted", "20,974", "2,998", "6,232", "6,336", +17.8, 0, +9.1, not run, 0 in both passes
   rev2-2, 219332e (``net1359``), slice revision 2, "metal-only ECO, extracted", "20,974", "2,998", "6,232", "6,336", +35.0, 0, +9.1, not run, 0 in both passes
   rev2-3, 219332e with cut-back wires, slice revision 2, "metal-only ECO, scratch route", "20,974", "2,998", "6,232", "6,336", not run, not run, not run, not run, 1 in pass 1
   rev2-4, 768615a, slice revision 2, "metal-only ECO, extracted", "20,974", "2,998", "6,232", "6,336", +34.7, 0, +9.1, not run, "0 in both passes; 12 sign-off routing errors"
   rev2-5, c2f49e9, slice revision 2, "metal-only ECO, extracted", "20,974", "2,998", "6,232", "6,336", +34.8, 0, +9.1, not run, 0 in both passes
   rev2-6, 127f3e7, slice revision 2, "metal-only ECO, extracted", "20,974", "2,998", "6,232", "6,336", +29.0, 0, +7.5, not run, 0 in both passes
   route-17, 127f3e7, slice revision 2, "metal-only ECO, extracted", "20,974", "2,998", "6,232", "6,336", +29.0, 0, +7.5, not run, 0 in both passes
   route-18, 2984e28, slice, "ECO, extracted", "20,974", "2,998", "6,232", "6,336", +30.5, 0, +7.5, 0, "0 after the ECO's route; DEF as route-16"
   route-18, 2984e28, top, "ECO, extracted", "7,609", 962, "61,307", "61,416", +78.9, 0, +13.7, 0, "0 after the ECO's route; DEF as route-16"
   route-18, 2984e28, slice revision 2, "metal-only ECO, extracted", "20,974", "2,998", "6,232", "6,336", +29.0, 0, +7.5, not run, "0 in both passes; DEF as rev2-6"
   route-22, e79e29e, slice revision 3, global route, "21,325", "3,097", "6,232", "6,336", +12.7, 0, +10.0, 0, not run
   route-22, e79e29e, slice revision 3, "ECO, extracted", "21,325", "3,097", "6,232", "6,336", +23.3, 0, +7.9, 0, 0 after the repair stage
   route-23, e79e29e, slice revision 3, global route, "21,325", "3,097", "6,232", "6,336", +12.7, 0, +10.0, 0, not run
   route-23, e79e29e, slice revision 3, "ECO, extracted", "21,325", "3,097", "6,232", "6,336", +23.3, 0, +7.9, 0, 0 after the repair stage
   route-23, e79e29e, top, global route, "7,572", 955, "61,307", "61,416", +102.1, 0, +10.1, 0, not run
   route-23, e79e29e, top, "ECO, extracted", "7,595", 957, "61,307", "61,416", +114.1, 0, +9.8, 0, 0 after the repair stage
   copy-1, e79e29e with far-sink copies of the smallest clock buffer, slice revision 3, global route, "21,318", "3,095", "6,232", "6,336", +9.1, 0, +10.0, 0, not run
   copy-1, e79e29e with far-sink copies of the smallest clock buffer, slice revision 3, "ECO, extracted", "21,318", "3,095", "6,232", "6,336", +11.6, 0, +7.4, 0, 0 after the repair stage
   route-24, c9e7497, slice revision 3, "ECO, extracted", "21,325", "3,097", "6,232", "6,336", +23.3, 0, +7.9, 0, "0 after the repair stage; stopped in the top's flow"
   route-25, 259c781, slice revision 3, "ECO, extracted", "21,325", "3,097", "6,232", "6,336", +23.3, 0, +7.9, 0, "0 after the repair stage; DEF as route-23"
   route-25, 259c781, top, "ECO, extracted", "7,595", 957, "61,307", "61,416", +114.1, 0, +9.8, 0, "0 after the repair stage; DEF as route-23"
   route-26, c5995c9, slice revision 4, global route, "21,163", "3,096", "6,232", "6,336", +10.6, 0, +10.0, 0, not run
   route-26, c5995c9, slice revision 4, "ECO, extracted", "21,175", "3,097", "6,232", "6,336", +32.3, 0, +6.8, 0, 0 after the repair stage
   route-26, c5995c9, top, global route, "7,654", 975, "61,307", "61,416", +37.8, 0, +10.8, 0, not run
   route-26, c5995c9, top, "ECO, extracted", "7,661", 975, "61,307", "61,416", +59.8, 0, +5.7, 0, 0 after the repair stage
   route-27, e30839e, slice revision 4, "ECO, extracted", "21,175", "3,097", "6,232", "6,336", +32.3, 0, +6.8, 0, "0 after the repair stage; DEF as route-26"
   route-27, e30839e, top, "ECO, extracted", "7,661", 975, "61,307", "61,416", +59.8, 0, +5.7, 0, "0 after the repair stage; DEF as route-26"
   route-28, 3530a08, slice revision 4, "detailed route, stopped", not kept, not kept, "6,232", "6,336", not kept, not kept, not kept, not kept, "181, then DRT-1231 in the repair stage"
   route-29, 8a3ac90, slice revision 4, global route, "21,056", "3,088", "6,232", "6,336", +12.8, 0, +10.0, 0, not run
   route-29, 8a3ac90, slice revision 4, "ECO, extracted", "21,056", "3,088", "6,232", "6,336", +28.7, 0, +8.1, 0, 0 after the repair stage
   route-29, 8a3ac90, top, global route, "7,899", 979, "61,307", "61,416", +17.4, 0, +10.2, 0, not run
   route-29, 8a3ac90, top, "ECO, extracted", "7,934", 982, "61,307", "61,416", +52.6, 0, +6.1, 0, 0 after the repair stage
   route-30, 91cb56d, slice revision 4, "ECO, extracted", "21,056", "3,088", "6,232", "6,336", +28.7, 0, +8.1, 0, "0 after the repair stage; DEF as route-29"
   route-30, 91cb56d, top, "ECO, extracted", "7,934", 982, "61,307", "61,416", +52.6, 0, +6.1, 0, "0 after the repair stage; DEF as route-29"
   route-31, 16ba9e5, top, "ECO, extracted", not kept, not kept, "61,307", "61,416", +35.0, 0, +10.1, 0, "0 after the repair stage; 6 slew violations left"
   route-32, 6235b8a, top, global route, not kept, not kept, "61,307", "61,416", +11.4, 0, +10.0, 0, not run
   route-32, 6235b8a, top, "ECO, extracted", "9,603", "1,222", "61,307", "61,416", +21.6, 0, +8.5, 0, 0 after the repair stage
   route-33, 315cfcf, top, global route, "9,587", "1,226", "61,307", "61,416", +10.4, 0, +10.0, 0, not run
   route-33, 315cfcf, top, "ECO, extracted", "9,609", "1,228", "61,307", "61,416", +22.3, 0, +9.4, 0, 0 after the repair stage
   route-34, 3af7466, slice revision 4, "ECO, extracted", "21,056", "3,088", "6,232", "6,336", +28.7, 0, +8.1, 0, "0 after the repair stage; DEF as route-30"
   route-34, 3af7466, top, "ECO, extracted", "9,609", "1,228", "61,307", "61,416", +22.3, 0, +9.4, 0, "0 after the repair stage; DEF as route-33"

Runs route-2 and route-3 share the floorplan of commit 1c5f720. Route-3's
first detailed route (d36c0f6) kept the double-spaced clock roots and was
stopped; the routed database comes from the second, which drops them. The
records of the runs that decided something are in this folder:
*Trial placement and the log depth*, *Benches, mutants and coverage*, *First route of the slice*,
*Receive end of the slice*, *First sign-off run at both levels* and *Builds by content*.

Route-4 to route-7 were made in one session on the way to closure. Route-4
brought the synthesis that keeps every register, the slices' port buffers and
the top's new power grid. Route-5 tried 25 um clock leaves in the slice and
routed the top's clock on M6 and M7. Route-6 moved far leaf sinks to copies of
their buffers and cut the top's rows short of the grid's halo; its top run
stopped in global placement. Route-7 also moves sinks behind a macro and fixes
the top's scan buffers under their pins; its top stopped twice in repair and
was routed from 097c3ca. Route-8 rebuilt the top from the clock tree on with
more repair margin and clock buffers named apart from their nets. The
route-7 slice and the route-8 top are the databases of the sign-off runs in
*Sign-off of route-7 and route-8* and *Flat timing of route-7 and route-8*, and of the records
*Register matching against the RTL*, *Top power grid* and *Clock edges, port buffers and slew*.

Route-9 and route-10 are whole ``make signoff`` runs from fresh clones, with
the mended ``comp_client``, more hold margin at the top and the ECO stage
(*Timing ECO stage and the clean-checkout runs*). Route-9's slice failed sign-off on the slew of one
net, which the ECO stage of route-10 splits. The route-10 databases are the
ones the README's figures come from. Route-11, the release run, repeated
route-10 on commit 8b99101 with the same thread count, and the sign-off
command's figures of both levels came out the same. *Sign-off of route-10 and route-11* and
*Flat timing of route-10* hold excerpts of their sign-off and flat timing
reports.

Route-12 rebuilt commit 5fedcb3 on a new machine and matched route-10's slice
and the top up to global route. Route-13 is the trial build of the spare
cells, the port budgets counted from sign-off's registers and the flow
changes left from release 1.0 (*Hold budgets and spare cells, integration run route-13*). Its slice
kept two router markers, and flat timing of its top missed hold by 0.8 ps.
Route-14, a ``make signoff`` from a clean checkout, took the region
adjustment over the register files' pinless edges and the 5% early slice
views at the top; its slice routed with no marker, and its ECO then stopped
on a pin without an access point. Route-15, the release run of release 1.1,
adds the ECO's rerouting of the nets beside its patch (*Release 1.1, runs route-14 to route-16*).
Its databases were lost with its machine; route-16, the same command on
commit 551c11d on another machine, is the release run. Its sign-off
figures equal every figure of ``signoff.csv`` (route-15's) to the digits
kept there, wire length included. Of the flow's own figures, only the top's
setup after the ECO differs: +78.9 ps, where route-15's row reads +79.2 ps;
route-15's log is lost, so whether the row or the run differs is not known.

Runs rev2-1 to rev2-6 make slice revision 2 as a metal-only ECO on route-16's
routed slice (*Release 1.2, slice revision 2 by metal-only ECO, runs rev2-1 to
rev2-6*). Each reads route-16's databases and writes only under
``build/r2``. Their cells and areas are route-16's, since no cell moves, and
their figures are the ECO's own report of the patched slice. Rev2-6 is the
run of record.

Route-19 to route-23 and trial copy-1 lay out slice revision 3, release
1.3's respin (*Release 1.3, runs route-19 to route-25*). Route-19 was
stopped after its ECO, and route-20 and route-21 in their ECO's routing;
their figures were not kept. Route-22's databases were lost with its
machine; route-23, the same command on the same commit on a new machine,
gave each of route-22's figures in the table. Route-23's databases are the
ones measured in that record. Route-24 was stopped once its slice was
signed off, since its clone had no copy of the locked limits beside it;
route-25, the release run of release 1.3, rebuilt route-23's routed DEFs
of both levels byte for byte.

Route-26 and route-27 lay out slice revision 4 and the top of release 1.4
(*Release 1.4, runs route-26 and route-27*). Route-26 is the layout of both
levels at the RTL commit, in a clean clone; route-27, the release run, is a
clean clone at the constraints' commit, whose scan budgets changed only the
shift mode: its routed DEFs of both levels equal route-26's byte for byte.

Route-28 to route-30 lay out release 1.5 (*Release 1.5, runs route-28 to
route-30*). Route-28, in a clean clone, was stopped when its slice's repair
stage failed; route-29 is the same clone at the next commit, and route-30,
the release run, a clean clone with an empty build folder, whose routed
DEFs of both levels equal route-29's byte for byte.

Route-31 to route-34 lay out release 1.6 (*Release 1.6, runs route-31 to
route-34*). Route-31 to route-33 lay out the top alone in a working build
that held a copy of route-30's databases, one run for each form of the
arbiters; route-34, the release run, is a clean clone with an empty build
folder, whose slice DEF equals route-30's and top DEF route-33's byte for
byte.

``signoff.csv`` holds the main figures of the sign-off runs and is written by
``signoff run --record``; its ``record`` check compares later runs with it.
Both levels' rows come from route-34, each recorded by a second sign-off
run on its databases. The rows of revision 2's configurations were taken
out of the file by hand with those configurations; they stay at commit
2984e28.
