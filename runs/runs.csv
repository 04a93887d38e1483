run,stage,clock_ps,setup_slack_ps,setup_tns_ps,hold_slack_ps,overflow,drc,cell_area_um2,instances,record
place_943_a,detailed placement,943,-38.1,-157.8,-14.2,0,,5861.5,35168,place_943.rst
place_943_b,detailed placement,943,29.9,0.0,-14.2,0,,5873.7,35218,place_943.rst
