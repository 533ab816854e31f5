partition,mode,group,corner,check,slack_ps,run
pfu_slice,func,unit_inputs,ss,setup,1.7,route-10
pfu_slice,func,unit_outputs,ss,setup,194.9,route-10
pfu_slice,func,channel_inputs,ss,setup,314.5,route-10
pfu_slice,func,channel_outputs,ss,setup,308.6,route-10
pfu_slice,func,rst_n,ss,setup,156.9,route-10
pfu_log,func,axi_inputs,ss,setup,16.0,route-10
pfu_log,func,axi_outputs,ss,setup,364.0,route-10
pfu_log,func,top_inputs,ss,setup,425.9,route-10
pfu_log,func,top_outputs,ss,setup,494.6,route-10
pfu_log,func,rst_n,ss,setup,376.7,route-10
pfu_slice,shift,inputs,ss,setup,2422.5,route-10
pfu_slice,shift,all_outputs,ss,setup,2490.9,route-10
pfu_log,shift,inputs,ss,setup,2700.4,route-10
pfu_log,shift,all_outputs,ss,setup,2586.6,route-10
pfu_slice,func,unit_inputs,ff,hold,6.2,route-10
pfu_slice,func,unit_outputs,ff,hold,40.8,route-10
pfu_slice,func,channel_inputs,ff,hold,18.6,route-10
pfu_slice,func,channel_outputs,ff,hold,21.3,route-10
pfu_slice,func,rst_n,ff,hold,175.8,route-10
pfu_log,func,axi_inputs,ff,hold,25.6,route-10
pfu_log,func,axi_outputs,ff,hold,46.1,route-10
pfu_log,func,top_inputs,ff,hold,24.2,route-10
pfu_log,func,top_outputs,ff,hold,39.4,route-10
pfu_log,func,rst_n,ff,hold,192.3,route-10
pfu_slice,shift,inputs,ff,hold,4.4,route-10
pfu_slice,shift,all_outputs,ff,hold,21.3,route-10
pfu_log,shift,inputs,ff,hold,23.8,route-10
pfu_log,shift,all_outputs,ff,hold,39.4,route-10
