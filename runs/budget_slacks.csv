partition,mode,group,corner,check,slack_ps,run
pfu_slice,func,unit_inputs,ss,setup,10.1,route-9
pfu_slice,func,unit_outputs,ss,setup,183.9,route-9
pfu_slice,func,channel_inputs,ss,setup,273.1,route-9
pfu_slice,func,channel_outputs,ss,setup,359.9,route-9
pfu_slice,func,rst_n,ss,setup,120.8,route-9
pfu_log,func,axi_inputs,ss,setup,26.4,route-9
pfu_log,func,axi_outputs,ss,setup,358.3,route-9
pfu_log,func,top_inputs,ss,setup,393.1,route-9
pfu_log,func,top_outputs,ss,setup,488.9,route-9
pfu_log,func,rst_n,ss,setup,343.6,route-9
pfu_slice,shift,inputs,ss,setup,2410.6,route-9
pfu_slice,shift,all_outputs,ss,setup,2509.3,route-9
pfu_log,shift,inputs,ss,setup,2705.2,route-9
pfu_log,shift,all_outputs,ss,setup,2586.5,route-9
pfu_slice,func,unit_inputs,ff,hold,-11.2,route-9
pfu_slice,func,unit_outputs,ff,hold,13.0,route-9
pfu_slice,func,channel_inputs,ff,hold,17.5,route-9
pfu_slice,func,channel_outputs,ff,hold,7.0,route-9
pfu_slice,func,rst_n,ff,hold,194.1,route-9
pfu_log,func,axi_inputs,ff,hold,34.1,route-9
pfu_log,func,axi_outputs,ff,hold,40.0,route-9
pfu_log,func,top_inputs,ff,hold,44.9,route-9
pfu_log,func,top_outputs,ff,hold,21.2,route-9
pfu_log,func,rst_n,ff,hold,213.3,route-9
pfu_slice,shift,inputs,ff,hold,-11.4,route-9
pfu_slice,shift,all_outputs,ff,hold,7.0,route-9
pfu_log,shift,inputs,ff,hold,33.9,route-9
pfu_log,shift,all_outputs,ff,hold,21.2,route-9
