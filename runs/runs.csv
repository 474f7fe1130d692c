run,date,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
1,2026-12-23,fed3f18,rxv_hub,synthesis,,,,,,,4886 cells 1325 flops; estimate meets 952 ps by 21 ps
1,2026-12-23,fed3f18,rxv_top,synthesis,,,,,,,19279 cells 6454 flops; estimate meets 952 ps by 1 ps
2,2026-12-23,36fb43e,rxv_slice,synthesis,,,,,,,17334 cells 4791 flops; estimate meets 952 ps by 2 ps
3,2026-12-23,9d1e7da,rxv_hub,placement,0,0,19.2,104,,8845,core 260.01 x 34.02 um; worst slack +67.6 ps; ideal clocks
3,2026-12-23,9d1e7da,rxv_slice,placement,0,0,-5.2,0,,18189,core 190.30 x 95.58 um; worst slack +101.9 ps; ideal clocks
3,2026-12-23,9d1e7da,rxv_top,placement,0,0,13.8,693,,122490,core 442.58 x 276.75 um; worst slack +88.1 ps; ideal clocks; overflow from the trial global route
4,2026-12-23,a3d3c1a,rxv_hub,sign-off,26.2,0,6.9,0,0,8846,whole sign-off: all but IR (2.79%) and a stale pending row; 7310 cells; 32.6% utilization
4,2026-12-23,a3d3c1a,rxv_slice,sign-off,53.9,0,9.0,0,0,18188,whole sign-off: all but IR (0.69%) and the then unlisted reserved bits and crossings; 21631 cells; 64.9% utilization
5,2026-12-23,983b43e,rxv_hub,routed,36.1,0,9.6,0,0,8846,flow extraction (setup SS and hold FF); own register file straps; IR 0.35% (power and IR checks)
5,2026-12-23,983b43e,rxv_slice,routed,29.6,0,5.9,0,0,18188,flow extraction (setup SS and hold FF)
5,2026-12-23,983b43e,rxv_top,sign-off,-126.7,-126.7,,126,0,142372,shift setup on the raw reset bound; IR VSS 4.27% at the PLL; flow extraction setup +53.1 ps hold +10.5 ps; die 454.57 x 313.20 um
6,2026-12-23,b4cd76d,rxv_hub,sign-off,29.9,0,3.5,0,0,8846,SIGNOFF PASS; IR 0.33%; header inputs 580 ps outside the hub; 7296 cells; 32.6% utilization
6,2026-12-23,b4cd76d,rxv_slice,sign-off,49.6,0,10.0,0,0,18188,SIGNOFF PASS; IR 0.19% with own M5 straps over the SRAMs; 22088 cells; 65.0% utilization
6,2026-12-23,b4cd76d,rxv_top,sign-off,88.5,0,12.3,0,12115,142372,SIGNOFF FAIL: IR 1.5116% VSS at the hub; DRC M4.W.3 12115 at memory vias; routing 4138 end-of-line keep-out markers at partition pins (pending); flat timing met; 61.9% utilization
7,2026-12-24,b4e7e60,rxv_hub,sign-off,31.3,0,7.4,0,0,8846,SIGNOFF PASS; IR 0.33%; memory grid vias with 72 nm M4 pads; 7277 cells; 32.6% utilization
7,2026-12-24,b4e7e60,rxv_slice,sign-off,49.6,0,10.0,0,0,18188,SIGNOFF PASS; IR 0.19%; memory grid vias with 72 nm M4 pads; 22088 cells; 65.0% utilization
7,2026-12-24,b4e7e60,rxv_top,sign-off,70.8,0,7.6,0,0,142372,SIGNOFF PASS; IR 1.42% VSS at the hub (M8 2.0 um); abstract pins with their own metal; no V1-V5 over partitions; sleep request registers at the slices' pins; budgets met by 14.9 ps; flat timing +38.9/+7.6 ps; 37723 cells; 62.0% utilization
8,2026-12-24,before 5b24bda,rxv_hub,sign-off,30.4,0,-0.02,0,0,11654,first 342.58 um hub: SIGNOFF FAIL on hold (-0.02 ps at FF on hdr_data[68]) and IR (0.80% VDD); M5 every 5.4 um and hold margin 15 ps follow
8,2026-12-24,before 664c935,rxv_top,global route,24.6,,11.1,4,,142259,trial on the first 342.58 um hub: 1.601:1 die; channels 11.87 to 11.98 um; 7441 hold buffers
8,2026-12-24,664c935,rxv_top,route,71.8,0,3.4,6,0,142259,flow to GDS; flow's own report (SS setup and FF hold); 0 router violations; floorplan check passes; 7434 hold buffers; no whole sign-off yet
9,2026-12-24,768cf20,rxv_top,route,82.1,0,5.8,5,0,142259,hold repair at global routing on the placement's estimate; 1258 hold buffers (7434 before); flow's own report
9,2026-12-24,0ed1303,rxv_top,route,69.4,0,9.2,11,0,142259,core_clk_out port buffer LVT; 1233 hold buffers; flow's own report
9,2026-12-24,0ed1303,rxv_top,sign-off (partial),,,,,,142259,figure checks with --record stopped after ir failed: VSS 1.5621% at the hub (limit 1.5); slack passed
9,2026-12-24,a7551fa,rxv_top,route,44.2,0,7.8,5,0,142259,M7 every 2.7 um over the hub; ir check VSS 1.27% VDD 0.96% VDDPLL 0.54%; 2041 hold buffers
9,2026-12-24,aa78d38,rxv_top,flat timing,5.3,0,-4.3,,,,flow parasitics; hold misses at hdr_data[78] (SS) and hdr_data[94] (FF) into the hub's input registers
10,2026-12-24,e0af0d0,rxv_top,route,53.8,0,9.5,4,0,142259,core-clock inputs 20 ps early for hold repair; 2263 hold buffers; flow's own report
10,2026-12-24,ae465f6,rxv_hub,sign-off,27.3,0,7.3,,0,11654,release 1.0: SIGNOFF PASS; IR 0.24%; mutants 28/30 19/20
10,2026-12-24,ae465f6,rxv_slice,sign-off,49.6,0,10.0,,0,18188,release 1.0: SIGNOFF PASS; IR 0.19%; mutants 27/30 19/20
10,2026-12-24,e0af0d0,rxv_top,sign-off,46.8,0,9.8,4,0,142259,release 1.0: SIGNOFF PASS with --record; IR 1.27% VSS; flat timing +19.6/+4.9 ps; budget miss u_slice1/res_cpl_ready -15.1 ps; idle 3.58% TT
11,2026-12-24,7498044,rxv_top,route,56.7,0,-1.0,5,0,142259,twin reset registers at the captures; flow's extraction misses hold at FF by 1.0 ps (scan data)
11,2026-12-24,5fb3f80,rxv_top,route,56.7,0,4.4,5,0,142259,hold ECO on the routed database: 6 buffers; 2398 hold buffers in all; flow's own report
11,2026-12-25,5fb3f80,rxv_hub,sign-off,27.3,0,7.3,,0,11654,release 1.0 clean run: SIGNOFF PASS; IR 0.24%; mutants 28/30 19/20
11,2026-12-25,5fb3f80,rxv_slice,sign-off,49.6,0,10.0,,0,18188,release 1.0 clean run: SIGNOFF PASS; IR 0.19%; mutants 27/30 19/20
11,2026-12-25,5fb3f80,rxv_top,sign-off,40.2,0,4.1,5,0,142259,release 1.0 clean run: SIGNOFF PASS with --record; IR 1.27% VSS; flat timing +54.2/+4.1 ps; budgets met (closest 39.5 ps); idle 3.97% TT
12,2026-12-25,142c479,rxv_top,route,56.7,0,4.4,5,0,142259,working commit (not kept): core_clk first in the functional SDC; global route DEF and final timing reports identical to 5fb3f80's
12,2026-12-25,2264ff9 (as 38bde9a),rxv_top,route,61.8,0,3.8,7,0,142259,PLL clock pin nets on the default rule: no overflow at the PLL; 7 edges at the M7 straps' via stacks; 2725 hold buffers
12,2026-12-25,2264ff9 (as 38bde9a),rxv_top,sign-off,53.2,0,2.9,7,0,142259,--only timing routing: SIGNOFF PARTIAL with 9 passed; period_ns still 6.667 (taken from designs/rxv_top.json's first clock port)
13,2026-12-25,e644422,rxv_hub,sign-off,27.3,0,7.3,13,0,11654,release 1.1 clean run: SIGNOFF PASS with --record; IR 0.24%; mutants 28/30 19/20
13,2026-12-25,e644422,rxv_slice,sign-off,49.6,0,10.0,1,0,18188,release 1.1 clean run: SIGNOFF PASS with --record; IR 0.19%; mutants 27/30 19/20
13,2026-12-25,e644422,rxv_top,sign-off,53.2,0,2.9,7,0,142259,release 1.1 clean run: SIGNOFF PASS with --record; IR 1.27% VSS; flat timing +53.1/+2.9 ps with the resolved SDC; budgets met (closest 31.4 ps); idle 3.96% TT; handoff-check equal to flat timing
14,2026-12-25,029015b,rxv_top,sign-off (partial),53.2,0,2.9,,,142259,--only timing on the release 1.1 layouts (changes of 607ae93 to 029015b on the 1.1 design files) with the partitions timed by their models of the sign-off extraction: 8 timing checks passed; same WNS and reference pins as with the flow's models; handoff-check PASS
15,2026-12-25,08eb0c4,rxv_hub,sign-off,27.3,0,7.3,13,0,11654,release 1.2 clean run: SIGNOFF PASS with --record; layout as in 1.1; IR 0.24%; mutants 28/30 19/20
15,2026-12-25,08eb0c4,rxv_slice,sign-off,49.6,0,10.0,1,0,18188,release 1.2 clean run: SIGNOFF PASS with --record; layout as in 1.1; IR 0.19%; mutants 27/30 19/20
15,2026-12-25,08eb0c4,rxv_top,sign-off,30.2,0,7.7,7,0,142259,release 1.2 clean run: SIGNOFF PASS with --record (partitions timed by their sign-off extraction models); slices 1 and 3 behind two clock buffers each; 712 hold buffers (2725 in 1.1); flat timing +30.2/+7.7 ps; budgets met (closest u_slice0/sleep_ack 18.3 ps); handoff-check equal to flat timing
16,2026-12-25,3a9a05c,rxv_top,route,48.7,0,7.1,7,0,142259,setup repair at global routing sizes no cell down (08947f9): dma_ready to u_cpl_order.marked_taken ends in the BUFx6f and two hold buffers; 770 hold buffers (712); eco stage's clock pin check: u_slice1 59.2 of 60 ps and u_slice3 60.0 of 100 ps; flow's own report
16,2026-12-25,3a9a05c,rxv_top,sign-off (partial),35.4,0,6.7,,,142259,--only slack on the layout of run 16 with the partitions of release 1.2: 36 of 36 items passed (release 1.2: +30.2/+7.7 ps); not signed off
17,2026-12-25,089a07d,rxv_hub,sign-off,33.2,0,7.2,10,0,11654,release 1.3 clean run: SIGNOFF PASS with --record; 18 spare groups (3.39% of cell area; every cell within 27.3 um of a group); IR 0.26%; mutants 28/30 19/20
17,2026-12-25,089a07d,rxv_slice,sign-off,31.7,0,9.9,0,0,18188,release 1.3 clean run: SIGNOFF PASS with --record; 25 spare groups (1.42%; 18.7 um); setup below 1.2's 49.6 less 5 ps (worst path e1_entry[89] to e2_highest[23] left with RVT cells by the flow's repair); IR 0.20%; mutants 27/30 19/20
17,2026-12-25,089a07d,rxv_top,sign-off,49.2,0,10.5,13,0,142259,release 1.3 clean run: SIGNOFF PASS with --record; 82 spare groups (3.06%; 28.0 um); 715 hold buffers; flat timing +31.6/+9.9 ps; budgets met (closest u_slice2/res_dma_ready 0.5 ps); metal-only ECO rehearsal on these layouts passed frozen equiv rtl routing drc lvs slack
18,2026-12-26,a21165e,rxv_hub,sign-off,25.8,0,6.7,25,0,11654,release 1.4 clean run: SIGNOFF PASS with --record; setup ring side keeps busy through its rerun window (f904c43); worst path hdr_valid to u_input.queue_busy[0]; IR 0.20%; mutants 28/30 19/20
18,2026-12-26,a21165e,rxv_slice,sign-off,31.7,0,9.9,0,0,18188,release 1.4 clean run: SIGNOFF PASS with --record; RTL and constraints unchanged, same figures as 1.3; IR 0.12%; mutants 27/30 19/20
18,2026-12-26,a21165e,rxv_top,sign-off,62.2,0,11.6,10,0,142259,release 1.4 clean run: SIGNOFF PASS with --record; core ports with the lag allowance of core_clk_out (lag 20.4/19.0/16.5 ps); apply repeated after a reference reset (2e89e28); 986 hold buffers; flat timing +31.6/+9.9 ps; budgets met (closest u_hub/hdr_data[89] 8.8 ps)
