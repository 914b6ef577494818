# Lane GDS, merged with the kit's cell layouts by laypnr's write_gds

set platform $::env(FLOW_HOME)/platforms/asap7
read_db $::env(LANE_BUILD)/final.odb
write_gds -tech $platform/KLayout/asap7.lyt \
    -cells [glob $platform/gds/asap7sc7p5t_28_{R,L,SL}_220121a.gds] \
    $::env(LANE_BUILD)/final.gds
