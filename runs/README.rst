Runs
====

Every layout run so far, at 985 MHz (1015 ps), with timing at SS and the 5%
derates. The clocks are ideal up to the clock tree, and the parasitics are
estimated from placement, or from the global route where that is the stage.
Each level's own folder gives the details. The first size is a lane of
90.504 x 143.1 um and a dematcher of 395.01 x 55.62 um, and the resized
partitions are 93.312 x 138.78 um and 406.944 x 65.34 um.

============ ====================================== ============ ========= ========= =========== ======== ======= ===================================
level        run                                    stage        WNS ps    TNS ps    worst hold  overflow DRC     area, utilization
============ ====================================== ============ ========= ========= =========== ======== ======= ===================================
dm_lane      first size                             placed       +151.2    0         -19.4       not run  not run 2,135 um2 of cells, 44.0%
dm_lane      first size                             clock tree   +16.1     0         -12.5       not run  not run 2,433 um2 of cells, 46.4%
dm_lane      resized                                placed       +140.4    0         -18.6       not run  not run 2,131 um2 of cells, 44.0% (43.98)
dm_dematcher first size, first RTL                  placed       +0.9      0         -18.5       not run  not run 4,647 um2 of cells, 54.0%
dm_dematcher first size, committed RTL              placed       -0.8      -1.2      -18.4       not run  not run 5,042 um2 of cells, 55.9%
dm_dematcher resized                                placed       +77.6     0         -19.1       not run  not run 4,909 um2 of cells, 45.4%
dm_lane      resized                                global route -         -         -           0        not run as placed
dm_dematcher resized, drain at the west end         global route -         -         -           212      not run as placed
dm_dematcher resized, drain in the middle           placed       +94.0     0         -18.1       not run  not run 4,943 um2 of cells, 45.5%
dm_dematcher resized, drain in the middle           global route -         -         -           6187     not run as placed; reverted
dm_top       trial, abstracts of the first size     global route +16.2     0         not judged  0        not run 8,104 own cells, 419.04 x 209.52 um
dm_top       resized, abstracts of the resized runs global route -4.6      -21.7     not judged  0        not run 8,128 own cells, 429.84 x 214.92 um
dm_lane      scan, stock tree, first route          detailed     -         -         -           0        7458    19,354 cells, 1,316 hold buffers; stopped after 3 passes
dm_lane      scan, levelled tree, no hold repair    clock tree   +102.6    0         -179.7      -        -       hold left for the routed database
dm_dematcher scan, stock tree                       clock tree   -155.3    -         -480.4      -        -       word buffers' clock on a 740 ps wire
dm_dematcher scan, levelled tree, no hold repair    clock tree   +8.6      0         -102.4      -        -       hold left for the routed database
dm_top       placed partition views, one root       clock tree   -93.2     -         not judged  -        -       top registers 341 to 513 ps
dm_top       placed partition views, 3 roots        clock tree   -5.3      -61.8     +10.0       -        -       groups 538 to 548 ps, 223 hold buffers
dm_top       tree views of the partitions           clock tree   -47.1     -3122.6   +10.4       -        -       groups 658 to 664 ps, 404 hold buffers
dm_lane      levelled tree, two router passes       routed       -64.4     -259.5    -145.5      0        8318    16,107 cells, 45.5%; sign-off run
dm_dematcher levelled tree                          global route -         -         -           2362     -       not routed (GRT-0116)
dm_top       tree views, first route                routed       -         -         -           0        0       128 trunk supply pins open; GDS merge waits
dm_lane      memories on nearest leaf net, hold     clock tree   +67.7     0         +9.9        -        -       690 hold buffers; density 0.45; first grid
dm_lane      same, new grid, reserve, padding       clock tree   +72.0     0         +10.4       -        -       665 hold buffers; groups 335 to 360 ps
dm_lane      same                                   routed       +8.0      0         -19.3       0        0       clean in 8 router passes; sign-off run
dm_dematcher engine fences, old grid                global route -         -         -           6652     -       10th extra pass; stopped
dm_dematcher engine fences, new grid (trial)        global route -         -         -           841      -       grid rebuilt on the fenced tree
dm_dematcher same, memories flipped                 global route -         -         -           1893     -       10th extra pass; flip reverted
dm_lane      repair on the routed database          routed       +18.8     0         +9.6        0        0       59 hold and 28 slew buffers; sign-off run
dm_dematcher committed combination, full run        clock tree   -0.7      -0.8      +6.8        -        -       1,245 hold buffers; groups 442 to 459 ps
dm_dematcher same, clock nets at normal spacing     global route -         -         -           329      -       15 extra passes
dm_dematcher same, 20 router passes                 detailed     -         -         -           329      11355   third pass; stopped, over 20 min a pass
dm_top       lane final views, dematcher tree views clock tree   -61.0     -         +10.3       -        -       top groups 740 to 748 ps
dm_top       same                                   routed       -68.8     -7892.4   met         0        0       GDS merge waits for the dematcher
dm_dematcher same, capped at pass 2                  detailed     -         -         -           329      11355   dirty GDS; scan shift passes
dm_lane      rebuilt from the committed files       routed       +18.8     0         +9.6        0        0       same figures; sign-off PASS again
dm_dematcher engine channel 80 um (trial)           clock tree   -55.0     -         +9.0        1761     -       2,203 hold buffers; overflow at pass 10; stopped
dm_dematcher three memory strips free (trial)       clock tree   -51.6     -         +8.5        43       15506   707 hold buffers; third router pass; stopped
dm_dematcher rebuilt, committed, capped at pass 1   routed       -100.8    -444.7    -           408      11040   final database, GDS and views; sign-off run
dm_top       tree views, unpacker to x = 116 um     clock tree   -18.2     -31.7     +10.0       42000    -       about 42,000 at pass 10; stopped
dm_top       tree views, unpacker in west strip     clock tree   -16.0     -         +10.0       0        -       repair at global route looped; stopped
dm_top       tree views, committed (unpacker free)  clock tree   -52.9     -         +10.1       0        0       scan output buffers fixed; routed
dm_top       same                                   routed       -57.0     -4765.5   +4.3        0        0       GDS with the partitions' final GDS; sign-off run
dm_top       final views, ready in the scheduler    clock tree   -60.3     -         +10.1       -        -       valid pin to the scheduler in the east half; stopped
dm_top       ready beside the input register        global route -54.1     -275.3    +9.9        0        -       east reset synchronizer at the southwest corner
dm_top       east reset synchronizer region, slew   routed       +34.6     0         +4.4        0        0       5 pins over the slew limit after routing; rerun
             margin 20%
dm_top       same, slew margin 40%                  clock tree   +2.6      0         +9.5        -        -       381 hold buffers; groups 542 to 545 ps
dm_top       same                                   routed       +22.0     0         +4.2        0        0       sign-off run; IR 0.77%
dm_dematcher regrouped, memories back to back        placed       +0.7      0         -           -        -       groups at 0.31 density, 47%
dm_dematcher same, spine, gated nets not roots      clock tree   -         -         -           -        -       a group at 3,379 ps, 1,860 buffers; stopped
dm_dematcher same, gated nets as roots              global route -         -         -           56176    -       over the memories, 5th pass; stopped
dm_dematcher regrouped, facing, buffers stacked     global route -         -         -           2556     -       beside the upper word buffer, 10th pass; stopped
dm_dematcher facing, buffers on the south edge      clock tree   -29.9     -30.1     +1.4        -        -       2,190 hold buffers; groups 384 to 403 ps
dm_dematcher same                                   global route -         -         -           40       -       15 extra passes, 25 gcells; detailed route started
dm_lane      memories in the registers' window      clock tree   +72.0     0         +8.4        -        -       1,722 hold buffers, 14 memory delay buffers
dm_lane      same, repaired on the routed database  routed       +9.0      0         met         0        0       529 hold, 40 slew buffers; clock slew 63.7 ps on 2 pins at TT
dm_dematcher facing, buffers on the south edge      routed       -360.4    -4867.1   -19.2       -        0       16 router passes, 3 h 27 min; before the repair
dm_dematcher same, repair on the routed database    repair       -         -         -           -        -       new nets without guides; stopped in the route
dm_lane      same, clock slew repair, first run     routed       +18.3     0         +1.6        -        0       4 split clock nets open (sign-off); stopped
dm_lane      same, repair in the incremental route  routed       +14.9     0         -2.5        -        0       clock slew 41.9 ps at TT; hold misses 2 endpoints
dm_top       trunk of 138 um stages on M6 and M7    clock tree   -         -         -           -        -       lanes 280 ps, dematcher 216 ps from clk
dm_top       same                                   global route -         -         -           0        -       lanes 251 to 253 ps, dematcher 196 ps
dm_top_b1    B1 on the third pass's routed top      routed       -60.0     -         +0.84       -        0       61 top cells changed (0.67%), none in the partitions
dm_lane      second repair round, extracted wires   routed       +14.8     0         +4.7        -        0       47 hold buffers, 4 clock nets; sign-off PASS
dm_dematcher repair, scan_out repeaters, round 1    ECO route    -         -         -           -        691     29,219 at pass 0, 86 at pass 12; not finished
dm_top       dematcher tap ahead of the centre      clock tree   -         -         -           -        -       lanes 287 ps, dematcher 192 ps (216 before)
dm_lane      rebuilt on a new machine               routed       +14.8     0         +4.7        -        0       same figures; sign-off PASS again
dm_dematcher repair at global route                 global route -74.2     -866.2    -           24       -       data repaired on a first route's wires
dm_dematcher same                                   routed       -97.2     -1377.3   -11.4       -        0       15 router passes, 1 h 31 min; final database
dm_dematcher same, repair on the routed database    ECO route    -1844.0   -344484.3 -1.9        -        0       new nets sent round copy A's corner; not used
dm_dematcher gates on taps of their own (trial)     clock tree   -26.9     -26.9     +1.9        -        -       groups 369 to 386 ps; scratch build
dm_top       final views of both partitions         clock tree   +3.0      0         +9.5        -        -       dematcher 578 ps, lanes 593 to 594 ps
dm_top       same                                   routed       +42.0     0         +5.0        0        0       partial sign-off; clock slew on 4 pins
dm_dematcher second repair, after the clock repair  global route +31.1     0         +15.5       58       -       estimate; 161 slew, 107 hold buffers
dm_dematcher same                                   routed       -         -         -           -        275     stalled from pass 11; stopped, taken out
dm_dematcher round with a plain route (trial)       ECO route    -315.1    -9355.5   -2.7        165      0       168 nets detoured; sixth pass database
dm_dematcher third tree trial, gate taps            clock tree   -0.3      -         +6.9        -        -       groups 324 to 343 ps; scratch build
dm_top       far leaf sinks to a nearer leaf        clock tree   +3.0      0         +9.5        -        -       15 register clock pins moved
dm_top       same                                   routed       +36.3     0         +9.1        0        0       sign-off OPEN on ir (tool), levels
dm_top_b1    B1 on the seventh pass's top           routed       +36.1     0         +8.0        -        0       33 top cells changed (0.38%)
dm_dematcher round routing the whole netlist again  global route -98.9     -690.4    -18.1       33       -       new wires for the long nets; stopped
dm_dematcher round in its pins' box, round 1        ECO route    -70.8     -269.4    +0.1        -        0       22 passes; 3 shorts over 2 memories
dm_dematcher third tree trial                       global route -72.9     -         -           39       -       root slew 216 ps; worst sink 103 ps
dm_lane      clock groups levelled on routed wires  ECO route    +14.8     0         -70.0       -        0       memory buffer at the memory's origin; not used
dm_lane      same, buffer beside the memory pin     routed       +14.8     0         +4.2        -        0       13 clock edits, 20 hold buffers; sign-off PASS
dm_dematcher round in its box, guides off memories  ECO route    -         -         -           -        100     7,035 at pass 0; stalled from pass 20
dm_top       rebuilt from synthesis, ninth lane     global route -70.2     -1558.8   -           -        -       before repair; repair looped 47 min, stopped
dm_top       kept placement, ninth lane views       routed       +36.3     0         +9.1        0        0       same database; sign-off OPEN on ir, levels
dm_top_b1    B1 on the ninth pass's top             routed       +36.1     0         +8.0        -        0       33 top cells changed (0.38%); sign-off OPEN
dm_dematcher round 2 over round 1's crossings       ECO route    -         -         -           -        73      1,577 at pass 0; stalled in pass 5, 31 min
dm_dematcher same, guides in tiles of 7 gcells      ECO route    -         -         -           -        73      same passes; stalled in pass 5, 66 min
dm_top       rebuilt from synthesis, by resistance  global route +50.2     0         +10.2       0        -       no setup repair needed; 2 hold buffers
dm_top       same                                   routed       +44.2     0         +7.1        0        0       sign-off OPEN on ir (tool), levels
dm_top_b1    B1 on the tenth pass's top             routed       +44.2     0         +8.4        -        0       27 top cells changed (0.31%); sign-off OPEN
dm_lane      both rounds again by make              routed       +14.8     0         +4.2        -        0       same databases and views; sign-off PASS
dm_dematcher round 2, box guides, crossings global  ECO route    -         -         -           -        79      1,571 at pass 0; pass 4 stalled 22 min
dm_dematcher round 2, global router's corridors     ECO route    -         -         -           -        98      1,742 at pass 0; pass 5 stalled
dm_dematcher same, route step by step               ECO route    -         -         -           -        86      lowest 67 at step 9; stopped
dm_dematcher same, every guide cut to 7 gcells      routed       -126.4    -383.5    -1.2        -        0       9 passes; final database; sign-off OPEN
dm_lane      rebuilt from synthesis, empty folder   routed       +14.8     0         +4.2        -        0       same figures; sign-off PASS again
dm_dematcher rebuilt from synthesis, empty folder   global route -74.2     -         -           24       -       as in the sixth pass
dm_dematcher same                                   routed       -97.2     -1377.3   -11.4       -        0       15 passes, 23,342 at pass 0; 1 h 35 min
dm_dematcher same, first repair round               ECO route    -         -         -           -        389     14 passes, 2 h 55 min; stopped
dm_lane      thirteenth pass, scan_en in shift      routed       +14.8     0         +4.2        -        0       4 h 6 min to views; sign-off PASS
dm_dematcher thirteenth pass, router's database     routed       -97.2     -1377.3   -9.3 (FF)   -        0       15 passes, 3 h 22 min; final; sign-off OPEN
dm_top       thirteenth pass, from synthesis        global route +50.2     0         +10.2       0        -       as in the tenth pass
dm_top       same                                   routed       +44.2     0         +1.7 (FF)   0        0       5 passes; sign-off OPEN on ir (tool), levels
dm_top_b1    B1 on the thirteenth pass's top        routed       +44.2     0         +0.1 (FF)   -        0       27 top cells changed (0.31%); sign-off OPEN
dm_dematcher round 1, global router corridors       ECO route    -219.8    -3838.3   -1.6        6        0       8 passes, 1 h 16 min; nets detoured
dm_dematcher same, round 2                          ECO route    -172.9    -7717.1   -1.2        3        0       10 passes, 1 h 25 min; not used
============ ====================================== ============ ========= ========= =========== ======== ======= ===================================

A partition's utilization counts its cells and macros over its core, against
the specification's 46%. The top's hold is not judged before its clock tree,
because the partitions' views are taken with an ideal clock. The partitions'
global routes were run for congestion only and not timed (a dash). The
routed lane's setup is the flow's final report, and its hold (SS) is
sign-off's.
