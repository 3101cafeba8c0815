run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,note
link_port-2026-12-20-first-synthesis,link_port,synthesis,0.003,0.000,,,,3166.6,10118,FIFO_DEPTH 8; slack by the synthesis estimate
link_port-2026-12-20-first-placement,link_port,placement,0.0757,0.000,-0.0081,0.0987,,3561,10474,RTL of this run; ideal clocks; hold before the clock tree
cardston_nic-first-placement,cardston_nic,placement,-0.1683,-0.8186,0.0224,0.0983,,51328,33735,ideal clocks; stand-in partition views; worst paths from u_clock.cfg_rst_n to AXI outputs
link_port-2026-12-20-fifo-depth,link_port,synthesis,,,,,,3212.3,10259,FIFO_DEPTH 8 of a sweep 6 to 16; 16 gives 13636 cells
link_port-2026-12-20-placement-depth16,link_port,placement,0.0774,0.000,-0.0085,0.0995,,4165,13636,FIFO_DEPTH 16; ideal clocks; hold before the clock tree
cardston_nic-placed-partition-views,cardston_nic,placement,-0.1923,-0.9054,0.0073,0.0987,,48407,39862,ideal clocks; views of the placed link_port; worst paths from u_clock.cfg_rst_n to AXI outputs; core_clk +0.203
cardston_nic-clock-control-fence,cardston_nic,placement,-0.3111,-1.5411,0.0229,0.0959,,48457,39440,ideal clocks; views of the placed link_port; u_clock fenced at the inner corner; core_clk +0.151; failing paths u_clock.cfg_rst_n to AXI outputs
cardston_nic-routed-partition-views,cardston_nic,placement,-0.3051,-1.5017,0.0284,0.0986,,48359,39402,ideal top clocks; routed link_port views; core_clk +0.177; failing paths u_clock.cfg_rst_n to AXI outputs
cardston_nic-routed-partition-views-pairs-pitch,cardston_nic,placement,-0.2955,-1.4633,0.0283,0.0986,,48455,39518,ideal top clocks; routed link_port views; staging pairs on a fixed pitch; core_clk +0.141
cardston_nic-cfg-reset-off-chains,cardston_nic,placement,-0.2903,-2.5844,0.0284,0.0961,,48407,38963,ideal top clocks; routed link_port views; u_clock.cfg_rst_n kept plain; core_clk +0.150; nine AXI outputs fail through u_clock.cfg_rst_n
link_port-sram-pin-access,link_port,detailed route,,,,0,,,,router stopped: 477 SRAM pins off the M4 tracks (tools/logs/link_port-sram-pin-access.txt); macros moved onto the M4 pitch
link_port-first-route,link_port,route,0.0574,0.000,-0.0157,0,0,4282,15644,sign-off slack at SS; hold at FF in shift mode (link inputs); 86 ports without a buffer
link_port-routed-signoff,link_port,route,0.0759,0.000,0.0080,0,0,4269,15633,ports buffered; shift hold repaired in the flow; sign-off timing and layout pass
cardston_nic-clock-trunk,cardston_nic,cts,0.0420,0.000,0.0100,,,48879,,placement estimates; own trunk and two tree calls; top registers aimed at 386 ps
cardston_nic-floorplan-for-routing,cardston_nic,global_route,0.0915,0.000,0.0101,0,,49738,,port rows; notch pins inset; queues off the M5 tracks; 0.54 um between partitions and memories
cardston_nic-floorplan-for-routing,cardston_nic,route,0.0968,0.000,0.0071,0,0,49738,,extracted; first clean detailed route (was 1774 then 452 violations)
cardston_nic-trunk-eco,cardston_nic,eco,0.0968,0.000,0.0065,0,0,49738,53224,extracted; one delay buffer in front of five gates; cells without taps and fill
cardston_nic-power-grid,cardston_nic,eco,0.0724,0.000,0.0132,0,0,52234,55450,"wider link_port; M6 every 2.7 um, M7 every 5.4, M8/M9 2 um every 10 um, dense M5 over memories; bump pads; flow extraction; trunk report all pass (skew 66.6 ps)"
link_port-signoff-pass,link_port,signoff,0.0866,0.000,0.0061,0,0,4260,15669,SIGNOFF PASS; quiet time after reset; core sized after scan and taps
cardston_nic-signoff,cardston_nic,signoff,0.0584,0.000,0.0130,0,0,52022,55450,SIGNOFF PASS (second whole run); first run failed levels only while the partition run was in progress
link_port-record-after-init-fix,link_port,signoff,0.0593,0.000,0.0021,0,0,4257,15607,SIGNOFF PASS with --record on the release run's build (commit 3b3f0b3); the INIT fix moved the worst setup path to the rx front end's CRC
signoff-fresh-clone-1,link_port,signoff,0.0593,0.000,0.0021,0,0,4257,15607,make signoff RELEASE=1 on a fresh clone of 3b3f0b3: SIGNOFF FAIL on record only
signoff-fresh-clone-1,cardston_nic,signoff,0.0927,0.000,,0,0,,,"SIGNOFF FAIL: clocks (host0 port skew 45.9 ps), levels, record; flat hold -0.7 ps; trunk skew 102.7 ps; cfg_clk 635.4 ps from the pin"
cardston_nic-divider-on-root,cardston_nic,eco,0.0917,0.000,0.0104,0,0,,,"side build from the placed top: divider on the trunk's root, host aim +30 ps, eco gate lift to 270 ps; trunk skew 88.4 ps, cfg_clk 317.2 ps, flat hold +10.3 ps"
release-1.0,link_port,signoff,0.0593,0.000,0.0021,0,0,4257,15607,make signoff RELEASE=1 on a fresh clone of 4380c60: SIGNOFF PASS under the release bars (29 checks)
release-1.0,cardston_nic,signoff,0.0961,0.000,0.0111,0,0,52090,54993,make signoff RELEASE=1 on a fresh clone of 4380c60: SIGNOFF PASS under the release bars (30 checks); 9 project checks pass
scan-order-top,cardston_nic,eco,0.0882,0.000,0.0122,0,0,,,chains ordered along the clock tree with 5 lockup latches on the release partition views; 4581 hold buffers (SI 161) against 8613 (SI 3640); flat timing passes
scan-order,link_port,route,0.0750,0.000,0.0049,0,0,,,chains ordered along the clock tree; 651 hold buffers (SI 6) against 699 (SI 44)
scan-order,cardston_nic,eco,0.0329,0.000,0.0126,,45,,,"top resynthesized on the new partition views; 5157 hold buffers (SI 198); 45 router violations at the inner corner, 47 without the chain order"
hold-1,cardston_nic,eco,0.0149,0.000,0.0101,,0,,,hold repair mends only ends under its margin; 4799 hold buffers against 8613
hold-2,cardston_nic,eco,0.0231,0.000,0.0101,,0,,,kit's hold cells free to repair; 3208 hold buffers
hold-3,cardston_nic,eco,0.0421,0.000,0.0101,,0,,,sram clocks balanced against their launching registers; 2737 hold buffers; flat +55.5/+0.6 ps
hold-4,cardston_nic,eco,0.0283,0.000,0.0101,,0,,50087,link clocks on the partition's north edge; 2278 hold buffers; flat +29.4/+10.1 ps
hold-5,cardston_nic,eco,0.1166,0.000,0.0101,,0,,49805,"eco reads the constraints on extracted wires, no extra 40 ps on host inputs; 1996 hold buffers; flat +69.0/+10.1 ps"
hold-6,cardston_nic,eco,0.0991,0.000,0.0102,,0,,50272,scan chains ordered along the clock trees; 536 hold buffers; flat +40.5/+9.2 ps; 8 of 9 project checks pass (AXI4-Lite budget -19.5/-11.9 ps)
hold-7,cardston_nic,eco,0.0389,0.000,0.0102,,0,,48972,clock stage recovers area beyond the setup margin; 526 hold buffers; flat +38.9/+9.2 ps
hold-6,link_port,route,0.0405,0.000,0.0064,,0,,15476,all changes at the partition; 180 hold buffers against 699
cardston_nic-cfg-clk-out,cardston_nic,eco,0.0127,0.000,0.0101,,0,51902,,cfg_clk_out on its own branch from the cfg_clk gate; cfg_clk registers delayed at the eco to 385 ps; SLVT buffer to the divider; master budget +132.5 ps slow and +75.8 ps fast
release-1.1-candidate,link_port,route,,,,,0,,15355,make signoff RELEASE=1 on a fresh clone of 347a2cc; 89 hold buffers; sign-off refused --record beside --release and did not run
release-1.1-candidate,cardston_nic,eco,0.0615,0.000,0.0102,,0,,48338,make signoff RELEASE=1 on a fresh clone of 347a2cc; 1608 hold buffers; 0 of 9 project checks failed; sign-off did not run
release-1.1-record,link_port,route,0.0401,0.000,0.0057,,0,2518.7,15007,commit cf94e4b (synthesis bars the hold cells: 13608 cells; 86.83 um partition); 88 hold buffers; sign-off --record run of its own: SIGNOFF PASS; 21.85 mW
release-1.1-record,cardston_nic,eco,0.0384,0.000,0.0101,,0,7022.5,47681,commit cf94e4b (outlines of release 1.0; trunk root against the first M5 strap); 834 hold buffers; sign-off --record: all but clocks passed (divider clock pin slew 67.09 ps TT against 60); drop 1.88%; 191.61 mW
release-1.1-eco,cardston_nic,eco,0.0473,0.000,0.0102,,0,,47694,commit eadc215: eco moves the divider's clock buffer beside the root net's sink nearest the divider; 847 hold buffers; 0 of 9 project checks failed; flat +61.5/+9.9 ps
release-1.1,link_port,route,0.0518,0.000,0.0036,,0,2518.7,15007,make signoff RELEASE=1 on a fresh clone of 8015339: SIGNOFF PASS (29 checks; record 21 of 21); 88 hold buffers; 21.85 mW; drop 0.33%
release-1.1,cardston_nic,eco,0.0514,0.000,0.0083,,0,7023.5,47694,make signoff RELEASE=1 on a fresh clone of 8015339: SIGNOFF PASS (30 checks; record 21 of 21); 0 of 9 project checks failed; hand-off read back; 847 hold buffers; 191.61 mW; drop 1.88%
1.2-links-in-flops,cardston_nic,synthesis,,,,,,,45495,commit a469409: send queues with links and 10-bit stamps in flops; over sign-off's 45000 synthesized cells (1.5 x 30000); links moved into the descriptor queue at 8c59b82 (37700)
1.2-first-layout,cardston_nic,eco,0.0357,0.000,0.0102,,0,,,commit 68ea8cb (7-bit stamps; box 402.84 um from the cell area at 54%); 1079 hold buffers (407 on host to crossbar paths); skew across the hierarchy 96.8 ps
1.2-crossbar-skew,cardston_nic,eco,0.0429,0.000,0.0101,,0,,,commit e6262ea: host registers towards the crossbar clocked 25 ps later and a second gate lift; 892 hold buffers; box 402.84 um over the die area goal
1.2-held-box,cardston_nic,route,,,,,92,,,commit 5bd5ce3 (box of release 1.1): the route check stopped the build on 92 violations over u_host1's descriptor queue; 142 with a second router call and 191 with one write data for both row kinds (f3a8f92); neither adopted
1.2-mirrored-queue,cardston_nic,eco,0.0476,0.000,0.0104,,0,,60505,commit 491463a: host1's descriptor queue mirrored; routed clean; 991 hold buffers; gates 266.1-280.0 ps; make scripts 0 of 9 failed (run release-1.2-checks)
release-1.2-record,link_port,route,0.0518,0.000,0.0036,,0,2518.7,15005,sign-off --record on the unchanged layout: SIGNOFF PASS (28 checks); 21.85 mW; drop 0.33%; mutants 90/95%
release-1.2-record,cardston_nic,eco,0.0589,0.000,0.0095,,0,8772.9,60505,sign-off --record on the layout of 491463a: 27 passed; levels failed (link_port's recording predates a change of host_send.sv); goals open (10.10 and 9.08); 193.44 mW; drop 1.88%; mutants 86.7/100%
release-1.2,link_port,route,0.0518,0.000,0.0036,,0,2518.7,15005,make signoff RELEASE=1 on a fresh clone of c053030: SIGNOFF PASS (29 checks; record 21 of 21); the machine was shut down during the top's sign-off and the run's log was lost
release-1.2-second,link_port,route,0.0518,0.000,0.0036,,0,2518.7,15005,make signoff RELEASE=1 on a fresh clone of f3c6baa: SIGNOFF PASS (29 checks; record 21 of 21); 21.85 mW; drop 0.33%
release-1.2-second,cardston_nic,eco,0.0589,0.000,0.0095,,0,8772.9,60505,make signoff RELEASE=1 on a fresh clone of f3c6baa: SIGNOFF FAIL on goals alone (10.10 and 9.08; 29 passed; record 21 of 21); 0 of 9 project checks failed; hand-off read back; 991 hold buffers; 193.44 mW; drop 1.88%
link-start-words,cardston_nic,bench,,,,,,,,copies of df4c697 whose link receive queues start a packet after 4/5/6 stored words: loaded host mix 9.39/8.12 9.31/8.09 9.16/8.02; hop latency 22.13/23.80/25.20 against 15.63
release-1.3-record,link_port,route,0.0700,0.000,0.0019,,0,2546.5,15086,sign-off --record on the layout of commit 1ad819d's RTL: SIGNOFF PASS (29 checks); 21.94 mW; drop 0.33%; mutants 86.7/95% before the rate check in its bench (90/95% after)
release-1.3-record,cardston_nic,eco,0.0133,0.000,0.0099,,0,7306.0,49381,sign-off --record of size bench placement gatesim slack power exceptions constrained routing goals on the layout of commit bd60a99's RTL: all passed; 192.36 mW; goals 8.73 and 8.00; the other checks passed in runs of their own (release-1.3-checks): clocks electrical corners parasitics equiv rtl structure crossings grid macros sdc lvs drc ir levels; antenna and frozen not applicable
release-1.3-checks,cardston_nic,eco,0.0133,0.000,0.0099,,0,7306.0,49381,make scripts 0 of 9 failed; 910 hold buffers; flat core_clk +19.2/+10.1 ps; skew across the hierarchy 81.1 ps; drop 1.88%; mutants 90/95%; coverage 100/99.8%
release-1.3,link_port,route,0.0700,0.000,0.0019,,0,2546.5,15086,make signoff RELEASE=1 on a fresh clone of 3257d51: SIGNOFF PASS (29 checks; record 23 of 23; faults 3 of 3; lock not applicable outside the folder of the locked limits); 21.94 mW; drop 0.33%
release-1.3,cardston_nic,eco,0.0133,0.000,0.0099,,0,7306.0,49381,make signoff RELEASE=1 on a fresh clone of 3257d51: SIGNOFF PASS (30 checks; record 25 of 25; goals 8.73 and 8.00; faults 3 of 3); 0 of 9 project checks failed; hand-off read back (147 checks); 910 hold buffers; 192.36 mW; drop 1.88%
release-1.4-record,link_port,route,0.0543,0.000,0.0080,,0,2546.3,15181,sign-off --record on the layout of commit 924788b's RTL (whole run): SIGNOFF PASS (29 checks); 21.74 mW; drop 0.33%; mutants 93.3/100%
release-1.4-record,cardston_nic,eco,0.0512,0.000,0.0076,,0,7343.0,49208,sign-off --record on the same layouts (whole run at -j 12): SIGNOFF PASS (30 checks; levels on link_port's run); 191.81 mW; goals 8.73 and 8.00; drop 1.87%; mutants 86.7/95%; coverage 100/99.8%
release-1.4-checks,cardston_nic,eco,0.0512,0.000,0.0076,,0,7343.0,49208,make scripts 0 of 9 failed; 942 hold buffers; flat core_clk +34.0/+8.9 ps; skew across the hierarchy 90.6 ps; port register skew 38.5 ps
release-1.4,link_port,route,0.0543,0.000,0.0080,,0,2546.3,15181,make signoff RELEASE=1 on a fresh clone of d7ec9fe (07:16-08:19): SIGNOFF PASS (30 checks; lock compared; record 23 of 23; faults 3 of 3); 21.74 mW; drop 0.33%
release-1.4,cardston_nic,eco,0.0512,0.000,0.0076,,0,7343.0,49208,make signoff RELEASE=1 on a fresh clone of d7ec9fe: SIGNOFF PASS (31 checks; lock compared; record 25 of 25; goals 8.73 and 8.00; faults 3 of 3); 0 of 9 project checks failed; hand-off read back (147 checks); 942 hold buffers; 191.81 mW; drop 1.87%
