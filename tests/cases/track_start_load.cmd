# Commands of case track_start_load
# TRACK_RATE and TRACK_CARR keep their values when CTRL.track_enable rises
# and load the nominal words at the tracking start, which waits here for
# CTRL.fe_enable. A rise of track_enable during BIST loads nothing.
watchdog 3000
adc_file tests/cases/tracking.adc.hex 21888
adc_offset 4 36
adc_period_ps 81380
write 08 0000
write 09 2000
write 18 3456
write 19 0012
write 1a 4321
write 1b 0065
write 20 0004
write 21 2140
write 22 8000
# Fill the history with ten sample sets
bits 2584
adc_wait
write 43 8064
# Stop the writes, then raise track_enable
write 02 0000
wait_ns 26000
write 02 0004
wait_ns 86000
read 03 0000 0002
read 1c 0000 ffff
read 1d 0000 ffff
read 1e 0000 ffff
read 1f 0000 ffff
# A new nominal rate before the start is the one loaded. Finger 3 lies far
# from the paths of the data, so the first prompt rounds to zero.
write 18 7777
write 19 0077
track 2000 0000 0000 1ddd
write 02 000c
bits 1280
adc_wait
records 200
read 03 0002 0002
read 1c 7777 ffff
read 1d 0077 ffff
read 1e 4321 ffff
read 1f 0065 ffff
count_records 0 1
# BIST stops tracking, and a rise of track_enable during it loads nothing
write 02 0008
write 18 1111
write 19 0011
write 60 0001
write 02 000c
wait_pin bist_done 1 2000
read 03 0008 000e
read 1c 7777 ffff
read 1d 0077 ffff
end
