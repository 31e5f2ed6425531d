# Commands of case busy_start_flag
# CTRL.search_start while a search runs, and while a search waits for its
# start, is ignored and sets STATUS.config_locked_write and
# IRQ_PENDING.error. The other bits of the CTRL write still apply.
adc_file tests/cases/search.adc.hex
adc_offset 4 36
adc_period_ps 2700
write 08 0000
write 09 2000
# Fill the history
bits 263448
adc_wait
adc_period_ps 81380
# Two bins of passes 10 to 13, started by one more sample set
write 0a 0001
write 0b 000a
write 0c 000d
write 02 0009
bits 256
adc_wait
# A second start about 2,000 cycles into the search
wait_ns 16000
write 04 0100
write 05 0010
read 03 0001 0101
write 02 0009
wait_ns 400
read 03 0101 0109
read 05 0010 0013
read 23 0014 0f00
# The first search goes on until it is aborted in bin 0
write 02 000a
wait_ns 40000
read 03 0300 0301
# A start while the search waits for writes to resume
write 04 0300
write 05 001f
write 02 0001
wait_ns 8600
write 04 0100
read 03 0001 0101
write 02 0001
wait_ns 400
read 03 0101 0109
read 05 0010 0013
read 02 0000 001c
# Cancel the waiting search and resume writes
write 02 0002
read 03 0300 0301
write 02 0008
read 02 0008 001c
count_records 0 0
end
