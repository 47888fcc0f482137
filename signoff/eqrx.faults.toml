# exchange multiplexers
[[fault]]
patch = "tests/faults/iq_swap_stuck_off.patch"
fails = "bench:run/test=regs"

[[fault]]
patch = "tests/faults/iq_swap_stuck_on.patch"
fails = "bench:run/test=workload"

[[fault]]
patch = "tests/faults/iq_swap_inverted.patch"
fails = "bench:run/test=workload"

[[fault]]
patch = "tests/faults/iq_swap_i_only.patch"       # I bytes take the Q bytes, Q bytes kept
fails = "bench:run/test=regs"

[[fault]]
patch = "tests/faults/iq_swap_first_sample_only.patch"
fails = "bench:run/test=regs"

[[fault]]
patch = "tests/faults/iq_swap_second_sample_only.patch"
fails = "bench:run/test=regs"

[[fault]]
patch = "tests/faults/iq_swap_samples_exchanged.patch"   # samples change places, I and Q kept
fails = "bench:run/test=regs"

[[fault]]
patch = "tests/faults/iq_swap_wired_to_trace.patch"      # fifo iq_swap driven by CTRL.TRACE
fails = "bench:run/test=trace"

[[fault]]
patch = "tests/faults/iq_swap_after_register.patch"      # a write also changes the chip in chip_data
command = "make unit-tests"
says = "chip_data changed without a read-out"

# AFE_CFG register
[[fault]]
patch = "tests/faults/afe_cfg_write_ignored.patch"
fails = "bench:run/test=regs"

[[fault]]
patch = "tests/faults/afe_cfg_write_bit1.patch"
fails = "bench:run/test=regs"

[[fault]]
patch = "tests/faults/afe_cfg_write_0e.patch"
fails = "bench:run/test=regs"

[[fault]]
patch = "tests/faults/afe_cfg_write_alias.patch"         # write decode ignores addr[0], FRAMES aliased
fails = "bench:run/test=regs"

[[fault]]
patch = "tests/faults/afe_cfg_write_on_read.patch"       # strobe without write, a read loads wdata[0]
fails = "bench:run/test=regs"

[[fault]]
patch = "tests/faults/afe_cfg_read_missing.patch"
fails = "bench:run/test=regs"

[[fault]]
patch = "tests/faults/afe_cfg_read_bit1.patch"
fails = "bench:run/test=regs"

[[fault]]
patch = "tests/faults/afe_cfg_read_0e.patch"
fails = "bench:run/test=regs"

[[fault]]
patch = "tests/faults/afe_cfg_read_alias.patch"          # 0x0F reads IQ_SWAP too
command = "make unit-tests"
says = "unlisted address 0x0f read 0x0001"

[[fault]]
patch = "tests/faults/afe_cfg_reset_one.patch"
fails = "bench:run/test=regs"

[[fault]]
patch = "tests/faults/afe_cfg_no_reset.patch"
fails = "bench:run/test=resets,seed=1"
