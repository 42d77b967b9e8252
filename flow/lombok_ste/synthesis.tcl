# slang leaves the engine's lane genvar as a parameter on the black-box instances, which the netlist readers reject
setparam -unset l t:ste_engine
