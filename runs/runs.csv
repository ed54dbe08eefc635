run,date,level,stage reached,WNS ps,TNS ps,hold WNS ps,overflow,DRC count,area um2,note
R01,2026-12-21,rxu_lane,placement,49.5,0,,,,2320,IN_FLIGHT 32; 16 chains; ideal clocks at SS
R01,2026-12-21,rxu_desc,placement,44.3,0,,,,,16 chains: longest 377 of 400
R01,2026-12-21,rxu_top,placement,-15.9,,,,,,16 own chains hold 7544 flops: 487 a chain; worst path scan_en to u_lane3
R02,2026-12-21,rxu_lane,placement,48.4,0,-33.0,,,3594,IN_FLIGHT 48; 16 chains of at most 338
R02,2026-12-21,rxu_desc,placement,39.4,0,,,,4508,20 chains of at most 302
R02,2026-12-21,rxu_top,placement,-128.9,-310.1,-7.0,,,5185,24 chains of at most 318; three ends miss, all on scan_en to the lanes
R03,2026-12-21,rxu_top,placement,70.7,0,,,,5234,test controls timed to the 10 ns shift period in the flow's own mode
R04,2026-12-21,rxu_lane,GDS,1.2,0,4.7,0,0,3873,SLVT tree and hold cells; port buffers; sign-off slack +0.3 ps setup and +2.8 ps hold
R05,2026-12-21,rxu_desc,GDS,-15.0,-369.3,-0.6,0,0,4881,all misses on cfg_req_* ports whose valid enables 81 pin registers; SLVT clock gates; own SRAM clock buffers
R06,2026-12-21,rxu_top,global route,165.9,0,15.8,144,,5784,slack after the tree; overflow in the 4.32 um north band; a trial at 8.64 um routed globally clean and left 177 router violations at partition edges
R07,2026-12-21,rxu_desc,GDS,-6.9,-52.5,1.4,0,0,,configuration pin registers load every cycle; routing adjustment 0.15; misses on done_tag and done_seq pins
R08,2026-12-21,rxu_lane,GDS,5.0,0,3.2,0,0,9520,tree skew 10 ps; hold-buffer trimming after extraction; routed hold margin 5 ps; corridor cut at the north edge blocked
R08,2026-12-21,rxu_desc,GDS,5.0,0,3.1,0,0,7412,tree skew 10 ps; 162 hold buffers trimmed on the completion and configuration ports
R09,2026-12-21,rxu_top,GDS,51.6,0,9.7,0,0,67363,M7 straps clear of the partitions' edges and M6 straps at the partitions' heights; 8.64 um north band; scan ports on their own chain's clock; 414.936 x 259.200 um
R10,2026-12-22,rxu_top,GDS,15.6,0,10.6,0,0,67425,designed clock trunk to planned clock-pin budgets (flat target 375 ps SS and 242 ps FF); branches tuned on estimates with the extraction rules; flat timing passes with every pin within 25 ps
R11,2026-12-22,rxu_lane,GDS,6.0,0,2.0,0,0,9520,release 1.0 from a fresh clone of 8a58224; layout identical to R08; sign-off --release PASS
R11,2026-12-22,rxu_desc,GDS,3.0,0,2.2,0,0,7412,release 1.0 from a fresh clone of 8a58224; layout identical to R08; sign-off --release PASS
R11,2026-12-22,rxu_top,GDS,17.0,0,10.2,0,0,67425,release 1.0 from a fresh clone of 8a58224; layout identical to R10; sign-off --release PASS; flat timing and hand-off as R10
R12,2026-12-22,rxu_lane,GDS,5.1,0,5.2,0,0,9524,rows 0.54 um short of the north and south edges; E/W pins clear of the straps as built; setup ECO swapped 2 buffers; sign-off PASS
R12,2026-12-22,rxu_desc,GDS,0.9,0,3.0,0,0,7439,59.832 x 187.920 um at the lanes' height; 52.8% placed; setup ECO took SS from -2.9 to +0.9 ps with 41 buffer swaps; sign-off PASS
R12,2026-12-22,rxu_top,GDS,36.6,0,4.7,0,0,67515,390.744 x 244.080 um (95373 um2); all partitions at y 47.488; 47.5 um band; budgets regenerated; flat timing passes with every pin within 21 ps; every GDS inside its outline
R13,2026-12-22,rxu_lane,GDS,5.1,0,5.2,0,0,9524,release 1.1 from a fresh clone of 02afaa4; layout identical to R12; sign-off --release PASS
R13,2026-12-22,rxu_desc,GDS,0.9,0,3.0,0,0,7439,release 1.1 from a fresh clone of 02afaa4; layout identical to R12; sign-off --release PASS
R13,2026-12-22,rxu_top,GDS,36.6,0,4.7,0,0,67515,release 1.1 from a fresh clone of 02afaa4; layout identical to R12; sign-off --release PASS; flat timing, extent check and hand-off pass
R14,2026-12-23,rxu_desc,GDS (ECO),3.4,0,2.6,0,0,7511,release 1.2 ECO of the release 1.1 layout; 1066 cells added, 5 removed, 4 resized, 0 moved; sign-off PASS (rxu_desc_eco)
R14,2026-12-23,rxu_top,GDS (merge),29.9,0,3.5,0,0,,release 1.2: release 1.1 layout with the ECO'd partition merged; sign-off PASS (rxu_top_eco)
R15,2026-12-23,rxu_lane,GDS,4.7,0,2.1,0,0,9524,release 1.2 from a fresh clone of aa94b98; sign-off slacks; layout identical to R13; sign-off --release PASS
R15,2026-12-23,rxu_desc,GDS (ECO),3.4,0,2.6,0,0,7511,release 1.2 from a fresh clone of aa94b98; ECO identical to the working build; views with a 20 fF output limit; sign-off --release PASS (rxu_desc_eco); release 1.1's partition also PASS
R15,2026-12-23,rxu_top,GDS (merge),29.9,0,3.5,0,0,,release 1.2 from a fresh clone of aa94b98; sign-off --release PASS (rxu_top_eco) and release 1.1's top PASS; flat timing and hand-off pass
R16,2026-12-23,rxu_desc,GDS,-3.7,-4.3,4.1,0,0,7575,release 1.3 sources; 61.128 x 187.920 um; 52.7% at placement; first sign-off FAIL slack: alloc_err_len[1] through the reset gate of its pin register and alloc_tag_pin[23]
R16,2026-12-23,rxu_desc,GDS (setup ECO through a gate),4.3,0,3.0,0,0,7575,setup ECO walks through one gate and inverters and aims at 10 ps; 333 swaps; sign-off PASS (28 checks); every register on a chain
R16,2026-12-23,rxu_lane,GDS,4.7,0,2.1,0,0,9524,layout identical to R12 (SHA-256); sign-off PASS (28 checks) on the release 1.3 sources
R16,2026-12-23,rxu_top,GDS,34.6,0,9.5,0,0,,392.040 x 244.080 um on the new partition; budgets regenerated (u_desc 185.0 / 109.3 ps); 28 checks passed and levels failed on run order, then passed alone; flat +26.1 / +9.4 ps
R16,2026-12-23,rxu_lane,GDS,4.7,0,2.1,0,0,9524,release 1.3 from a fresh clone of 6dbd663; layout identical to R12; sign-off --release PASS (29 checks)
R16,2026-12-23,rxu_desc,GDS,4.3,0,3.0,0,0,7575,release 1.3 from a fresh clone of 6dbd663; layout identical to the working build; sign-off --release PASS (29 checks)
R16,2026-12-23,rxu_top,GDS,34.6,0,9.5,0,0,,release 1.3 from a fresh clone of 6dbd663; sign-off --release PASS (30 checks); flat timing, scan shift and cover, hand-off pass
R17,2026-12-23,rxu_lane,GDS,11.2,0,2.6,0,0,9586,19 spare islands (285 spares); decap 86.3% of the fill; 20 fF view limit; 54.0% placed; sign-off PASS (28 checks); --release PASS (29) from a fresh clone of 1074e3f
R17,2026-12-23,rxu_desc,GDS,6.2,0,3.0,0,0,7618,24 spare islands (360 spares); decap 88.1% of the fill; 53.4% placed; sign-off PASS (28 checks); --release PASS (29) from a fresh clone of 1074e3f
R17,2026-12-23,rxu_top,GDS,30.7,0,8.9,0,0,67854,85 spare islands (1275 spares) around the partitions; decap 97.6% of the fill; budgets regenerated; flat timing passes with every pin within 18.7 ps; sign-off PASS (29 checks); --release PASS (30) from a fresh clone of 1074e3f; hand-off passes
R18,2026-12-24,rxu_lane,GDS,11.2,0,2.6,0,0,9586,release 1.5 metal-only change of R17's lane: 3 spares of island 06 rewired, 11 nets rerouted on M2 to M5, 0 cells added/removed/resized/moved; rxu_lane_eco sign-off PASS (29 checks) with [frozen] against R17; --release PASS (30) from a fresh clone of cd2662c
R18,2026-12-24,rxu_desc,GDS,6.2,0,3.0,0,0,7618,R17's layout unchanged (same SHA-256); sign-off PASS (28 checks); --release PASS (29) from a fresh clone of cd2662c
R18,2026-12-24,rxu_top,GDS,30.7,0,8.9,0,0,67854,R17's layout with the changed lanes merged; sign-off PASS (30 checks) with [frozen] against R17's netlist; flat timing passes with every pin within 18.7 ps; GDS layers V1-V4 and M2-M5 changed only; --release PASS (31) from a fresh clone of cd2662c; hand-off passes (95 files)
R19,2026-12-24,rxu_lane,GDS,10.0,0,4.3,0,0,9761,release 1.6: staging writes planned around the read with a 256-bit hold register and illegal packets claiming no bank; 21755 cells; outline of RTL freeze kept (PARTITION_WIDTH); 55.9% placed; 20 spare islands (300 spares); sign-off PASS (28 checks)
R19,2026-12-24,rxu_desc,GDS,5.7,0,1.7,0,0,7618,release 1.6: posting queue spends a returning credit at once; first sign-off missed hold at FF by 0.8 ps on cfg_req_write; routed ECO hold walk and 5 ps routed hold margin; sign-off PASS (28 checks)
R19,2026-12-24,rxu_top,GDS,34.0,0,7.5,0,0,67761,release 1.6 on the new partitions; clock-pin budgets regenerated (lanes 196.9/124.4 ps, u_desc 189.1/112.9 ps); flat timing passes with every pin within 15.8 ps; sign-off PASS (29 checks)
R20,2026-12-24,rxu_lane,GDS,2.3,0,4.5,0,0,9777,release 1.7: the staging write planning follows the read that issues (read_due and read_bank from the output cursor); 21835 cells; outline of RTL freeze kept; 55.9% placed; 20 spare islands (300 spares); sign-off PASS (28 checks)
R20,2026-12-24,rxu_desc,GDS,5.7,0,1.7,0,0,7618,release 1.7: RTL unchanged; layout with release 1.6's SHA-256 (DEF and GDS compared with a build of b93a01c); sign-off PASS (28 checks)
R20,2026-12-24,rxu_top,GDS,30.4,0,8.8,0,0,67777,release 1.7 on the new lanes; clock-pin budgets regenerated (lanes 196.7/120.8 ps); first top failed spare-check on four synchronizer ports left on a spare tie net in the netlist, mended in the finish stage; flat timing passes with every pin within 17.4 ps; sign-off PASS (29 checks)
