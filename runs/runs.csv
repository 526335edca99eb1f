run,level,stage,commit,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,note
synth-1,cce_slice,synth,66b5611,177.6,0.0,,,,8832,1539.7,LOAD_TAGS 64; ideal clocks and no wires; area without SRAMs
synth-1,cce_seq,synth,66b5611,186.7,0.0,,,,38813,5228.3,ideal clocks and no wires; area without SRAMs
synth-1,volery_cce,synth,66b5611,182.0,0.0,,,,12000,2011.5,the top's own cells with the partitions as black boxes; ideal clocks and no wires
