run,design,stage reached,clk WNS (ps),clk TNS (ps),array clock WNS (ps),hold WNS (ps),overflow,DRC,cell area (um2),record
fp_trial,throwaway top with the ten SRAMs,global placement,not meaningful,not meaningful,not meaningful,not run,not read,not run,7837 (synthesis),fp_trial.rst
wip_place,work-tree RTL with a bank stand-in,repair_design,-436.0,not read,1307.2,not run,not read,not run,19649 (design area after repair_design),wip_place.rst
rtl_place,RTL at 7404c8c (87002 cells),detailed placement,2.8,0.0,1311.2,16.4 (SS ideal clocks),0.10 (global placement),not run,18709 (design area),rtl_place.rst
rtl_c530631,RTL at c530631 (95952 cells),detailed placement,-1.9,-1.9,1287.1,16.4 (SS ideal clocks),0.185 (global placement reverted),not run,20372 (design area),rtl_c530631.rst
cts_first,RTL at c530631 (95952 cells),clock tree and repair,3.8 (SS),0.0,1160.9,9.0 (FF),not run,not run,21887 (design area),cts_first.rst
cts_sram_buffers,RTL at c530631 (95952 cells),clock tree and repair,3.3 (SS),0.0,1160.9,8.7 (FF),not run,not run,21922 (design area),cts_first.rst
route_first,RTL at 38f770b (96006 cells),final (routed; whole sign-off run),-56.0 (SS extracted),-479.4,974.6,-132.6 (FF extracted),0 (global route),0 (detailed route),21633 (design area),route_first.rst
estimate,RTL at 38f770b (routed tile of df92a55),analysis of global route against extraction,-12.6 (global route with fitted layer RC) against -56.0 extracted,not read,not read,not read,not read,not run,not changed,estimate.rst
grid_drc,grid-only layouts of the floorplan,power grid and stream-out,not run,not run,not run,not run,not run,0 M6.W.2 and 0 V7.M7.EN.1 (was 282 and 59),no cells,grid_drc.rst
cts_routed,RTL at 38f770b (scan-stitched placement),clock tree with the clock nets routed,2.3 (SS),0.0,not read,-6.9 (FF),not read,not run,not read,cts_routed.rst
restitch_trial,RTL at 95a3668 (trial tree),restitch and a trial global route,-40.4 (SS placement estimate),not read,not read,-55.1 (FF global route; stopped),not read,not run,not read,restitch.rst
release,RTL at 95a3668 (95757 cells; first whole run from a clean checkout),final (routed; whole sign-off run),-4.0 (SS extracted),-4.0,730.9,-38.9 (FF extracted),0 (global route),0 (detailed route),21073 (design area),release.rst
eco_first,release run's final database,ECO repair and detailed route (stopped),not read after the ECO,not read,not read,10.0 after repair (flow extraction; not routed),not read,2620659 at 60% of the first pass (stopped),not read,eco_first.rst
spokes,RTL after release 1.0 (spoke tree; clean clone at d0d293c to 9a7b2b5),global route (hold repair stopped; not converging),+0.6 (SS after the tree),0.0,791.4 (after the tree),+9.5 after the tree (FF); hold repair at global route stopped at -21.8 with 20 ps margin,not read,not run,not read,spokes.rst
spokes_whole,RTL after release 1.0 (spoke tree; one checkout from an empty build; flow of ed98cd1 to ea87b29),ECO (routed; whole sign-off run),+12.9 (SS extracted),0.0,767.6,+7.2 (FF extracted),0 (global route),0 (ECO detailed route),21329 (design area at global route),spokes_whole.rst
spokes_whole_sized,same database to the final stage; ECO of 17e9558 (driver sizing for clock-pin slew and slew),ECO (routed; whole sign-off run),+10.3 (SS extracted),0.0,768.2,+6.4 (FF extracted),0 (global route),0 (ECO detailed route),21329 (design area at global route),spokes_whole.rst
release_1_0,release 1.0 (clean clone at 0e50ad7; one make signoff from an empty build),ECO (routed; whole sign-off run),+7.6 (SS extracted),0.0,771.9,+1.5 (FF extracted),0 (global route),0 (ECO detailed route),21332 (design area at global route),release_1_0.rst
eco_dc_gates,release run final database; ECO with the DC clock gates allowed (after release 1.0),ECO (routed; probe of one stage with sign-off clocks slack electrical drc lvs routing),+8.2 (SS extracted),0.0,771.4,+2.0 (FF extracted),not run (release run's global route),0 (ECO detailed route),not read,eco_dc_gates.rst
routed_balance,clean clone at ba1ba57 fast-forwarded before the ECO to 9b6354b and then a7d4683 (not released),ECO (routed; whole sign-off run),-0.8 (SS extracted),-0.8,770.5,+3.6 (FF extracted),0 (global route),0 (ECO detailed route),not read,routed_balance.rst
release_1_1,clean clone of df6da05 (release 1.1),ECO (routed; whole sign-off run; SIGNOFF PASS),+20.6 (SS extracted),0.0,769.1,+1.75 (FF extracted),0 (global route),0 (ECO detailed route),15547 (sign-off cell area),release_1_1.rst
release_1_2,clone of bc6e787 (release 1.2) on the first build's stages to the final stage,ECO (routed; whole sign-off run; SIGNOFF FAIL on electrical),+12.8 (SS extracted),0.0,833.1,+0.59 (FF extracted),0 (global route),0 (ECO detailed route),15612 (sign-off cell area),release_1_2.rst
eco_post_route,clone of 4a5dd37 fast-forwarded to a18248f and 2c582b8 (release 1.3 attempt; not released),ECO second session (stopped; no sign-off run),+17.3 (SS; first session of 2c582b8; flow extraction),not read,833.3,-0.5 (FF; first session of 2c582b8; flow extraction),not read,0 (first session detailed route),not read,eco_post_route.rst
eco_second_session,clone of 1afb42d fast-forwarded to c836cfc in the global route stage (release 1.3 attempt; not released),ECO (routed; whole sign-off run; SIGNOFF FAIL on grid routing ir lvs),+13.4 (SS extracted),0.0,834.3 (ECO flow extraction),+0.57 (FF extracted),0 (global route),0 (sign-off drc),15608 (sign-off cell area),eco_second_session.rst
whole_run_a833d18,clone of 5ec2e92 with an empty build folder (release 1.3 attempt; stopped in the ECO second session; not released),ECO first session (stopped; no sign-off run),+17.3 (SS; first session; flow extraction),0.0,833.3,-0.5 (FF; first session; flow extraction),0 (global route),0 (first session detailed route),not read,whole_run_a833d18.rst
release_1_3,clone of 5665971 with an empty build folder (release 1.3),ECO (routed; whole sign-off run; SIGNOFF PASS),+13.4 (SS extracted),0.0,834.3 (ECO flow extraction),+0.57 (FF extracted),0 (global route),0 (sign-off drc),15608 (sign-off cell area),release_1_3.rst
