# Clock tree preparation

# Estimate clock wires as M5, where the tree's trunks run, instead of the platform's average of
# all layers, which is about three times as resistive
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the clock net. Left on it, the tree builder gives the macros a
# balanced tree of their own, and the bank registers then need hold buffers on all 2,128 SRAM
# inputs. The pins are hung back one buffer ahead of the registers once the tree is built.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(BANK_MACRO)} {
    [$inst findITerm $::env(BANK_CLOCK_PIN)] disconnect
    puts "before_tree: took [$inst getName] off the clock tree"
  }
}
