# Commands of case stop_bin_done
# A search stopped in the last pass of bin 0, first by an abort and then by
# BIST. The pass completes the bin, whose four peak records follow with
# IRQ_PENDING.bin_done. The history is filled at the fill rate of the search
# case, and the runs themselves take the highest bit clock of 12.288 MHz.
adc_file tests/cases/search.adc.hex
adc_offset 4 36
adc_period_ps 2700
write 08 0000
write 09 2000
# Fill the history
bits 263448
adc_wait
adc_period_ps 81380
# Two bins of one pass a channel, so that bin 0 is passes 0 to 3
write 05 001f
write 0a 0001
write 0b 0014
write 0c 0014
write 02 0009
# One more sample set starts the search
bits 256
adc_wait
# Abort in channel 3's pass, with SPI edge 23 about 28 us after the start
wait_ns 28300
write 02 000a
peak_any 1000
peak_any 1040
peak_any 1080
peak_any 10c0
records 200
read 03 0200 0201
read 05 0011 001f
# The same stopped by BIST
write 04 03e0
write 05 001f
write 02 0009
bits 256
adc_wait
wait_ns 28300
write 60 0001
peak_any 1000
peak_any 1040
peak_any 1080
peak_any 10c0
records 200
wait_pin bist_done 1 2000
read 03 0208 021d
read 05 0019 001f
end
