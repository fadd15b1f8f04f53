# one register file's read clock passes three delay cells more than the other macro pins, as if it hung on a
# branch of its own, which the 30 ps macro balance must refuse
set macro [lindex [lsort [lmap cell [get_cells -filter "ref_name == fakeregfile_128x64" *] { get_full_name $cell }]] 0]
for {set stage 0} {$stage < 3} {incr stage} {
  insert_buffer -buffer_cell HB4xp67_ASAP7_75t_R -load_pins [get_pins $macro/rclk] -buffer_name late_clock_$stage \
    -net_name late_clock_$stage
}
