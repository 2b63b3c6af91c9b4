date,kit,run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,cells,notes
2026-12-22,asap7,001_first_synthesis,uncommitted,synth,-0.344,-,-,-,-,4699.5,30953,first full-size synthesis; 7980 registers; constraints without crossing bounds; WNS is the synthesis estimate
2026-12-22,ihp,001_first_synthesis,uncommitted,synth,-1.70,-,-,-,-,686799.9,39450,first full-size synthesis; 7980 registers; constraints without crossing bounds; WNS is the synthesis estimate
2026-12-22,asap7,002_scan_enable_free,uncommitted,global_place,-0.0725,-3.452,-0.0098,-,-,5522.3,33096,scan_en freed from case analysis; worst paths scan_en to pclk registers
2026-12-22,ihp,002_scan_enable_free,uncommitted,global_place,-2.324,-126.7,0.050,-,-,831543.1,42890,scan_en freed from case analysis; worst paths scan_en to pclk registers
2026-12-22,asap7,003_lanes_free,uncommitted,detail_place,0.0340,0,0.0015,0.0994,-,5544.4,33447,lanes placed freely; placed HPWL 114317 um
2026-12-22,ihp,003_lanes_free,uncommitted,detail_place,0.497,0,0.069,0.0987,-,833918.2,43741,lanes placed freely; placed HPWL 1604707 um
2026-12-22,asap7,003_lanes_fenced,uncommitted,detail_place,0.0490,0,0.0012,0.0966,-,5601.4,33999,lanes fenced in columns; global HPWL 147184 um
2026-12-22,ihp,003_lanes_fenced,uncommitted,detail_place,0.524,0,0.069,0.0971,-,843017.4,44620,lanes fenced in columns; global HPWL 2942392 um
2026-12-22,asap7,004_first_placement,uncommitted,detail_place,0.0448,0,0.0012,0.0992,-,5566.0,33724,fenced then relaxed lanes; SLVT 0%; utilization 58.4%; placed HPWL 123331 um
2026-12-22,ihp,004_first_placement,uncommitted,detail_place,0.629,0,0.069,0.0991,-,838965.9,44024,fenced then relaxed lanes; utilization 59.7%; placed HPWL 1843409 um
