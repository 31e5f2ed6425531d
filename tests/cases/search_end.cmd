# Commands of case search_end
# A search of two bins over passes 2 and 3 of each channel, after which
# SEARCH_POS must still show the last pass and no further pass may start
adc_file tests/cases/search.adc.hex
adc_offset 4 36
adc_period_ps 2700
write 08 0000
write 09 2000
# Fill the history
bits 263448
adc_wait
wait_ns 200
write 0a 0001
write 0b 0002
write 0c 0003
write 0d 0008
write 10 3261
write 11 0107
write 12 234c
write 13 ff7c
write 14 66d0
write 15 ff7c
write 16 ee5a
write 17 0041
write 06 0002
write 02 0009
peak_any 1000
peak_any 1040
peak_any 1080
peak_any 10c0
peak_any 1100
peak_any 1140
peak_any 1180
peak_any 11c0
bits 256
adc_wait
records 400
# The last pass of the last bin stays the current one
wait_pin irq 1 20
read 05 0002 0002
read 03 0000 0001
read 23 01c3 0fff
wait_ns 20000
read 23 01c3 0fff
read 03 0000 0001
end
