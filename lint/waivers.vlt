`verilator_config

// Waivers of the project lint, each with its reason

// Shared wrapper library, not part of this unit
lint_off -rule VARHIDDEN -file "*rtl/lib/*"
lint_off -rule LATCH -file "*rtl/lib/behav/clock_gate.v"

// One generated file holds the encoder, syndrome and correction modules
lint_off -rule DECLFILENAME -file "*rtl/core/secded_72_64.v"

// The miss action is applied inside the lookup, so only lookup_drop matters
lint_off -rule UNUSEDSIGNAL -file "*rtl/core/segmenter.v" -match "*'lookup_hit'*"

// Outputs that one packer or scanner instance does not use, and the bank gate
// enable, which nothing behind the block RAM gate needs
lint_off -rule PINCONNECTEMPTY -file "*rtl/core/segmenter.v"
lint_off -rule PINCONNECTEMPTY -file "*rtl/core/residue_store_bank.v"
lint_off -rule UNUSEDSIGNAL -file "*rtl/core/segmenter.v" -match "*'multicast_candidate_state'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/core/packer.v" -match "*'w_class'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/core/packer.v" -match "*'w_tag*'*"

// Fields a reader does not need: reserved entry bits, ages, high register data bits
lint_off -rule UNUSEDSIGNAL -file "*rtl/core/packer.v" -match "*'store_read_data'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/core/packer.v" -match "*'state_read_data'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/core/segmenter_arbiter.v" -match "*'state_read_data'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/core/segmenter_registers.v" -match "*'reg_wdata'*"

// Wide intermediate sums of which only a slice is kept
lint_off -rule UNUSEDSIGNAL -file "*rtl/core/packer.v" -match "*'entry_scaled'*"

// Each merge part builds the whole row from its own copies and keeps its slice
lint_off -rule UNUSEDSIGNAL -file "*rtl/core/packer.v" -match "*'part_chunk1'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/core/packer.v" -match "*'part_residue'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/core/packer.v" -match "*'part_merged'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/core/packer.v" -match "*'entry_base'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/core/packer.v" -match "*'remaining'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/core/packer.v" -match "*'*_rounded'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/core/segmenter_arbiter.v" -match "*'worst_bytes'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/core/segmenter_arbiter.v" -match "*'answered_worst'*"

// The PLL locks reset the edge clock start synchronizers and are read as
// status through sync_cell in the host block
lint_off -rule SYNCASYNCNET -file "*rtl/fpga/clocks.v" -match "*_lock'*"
