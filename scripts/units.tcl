# ----------------------------------------------------------------------------
# units.tcl : register paths by unit, for the analyses
# ----------------------------------------------------------------------------

set units {
  u_fft.u_rotate         "FFT rotator"
  u_fft.u_twiddle        "FFT twiddle"
  u_fft.u_stage*.line    "FFT delay line"
  u_fft                  "FFT butterfly"
  u_loader               "loading engine"
  u_tone.u_equalizer     "equalizer"
  u_tone.u_lms           "LMS update"
  u_tone.u_demapper      "demapper"
  u_tone.u_snr_estimator "SNR estimator"
  u_tone.u_control       "tone control"
  u_tone                 "tone processor"
  u_kk                   "KK front end"
  u_afe                  "ADC capture"
  u_gearbox              "gearbox"
  u_packer               "packer"
  u_oam                  "OAM link"
  u_regport              "register port"
  u_regbank              "register bank"
}

# The unit of a register path: of the two ends, the one in the deeper unit
proc unit_of {start end} {
  set best ""
  set depth -1
  foreach name [list $end $start] {
    foreach {prefix label} $::units {
      if {[string match $prefix* $name]} {
        set levels [llength [split $prefix .]]
        if {$levels > $depth} {
          set best $label
          set depth $levels
        }
        break
      }
    }
  }
  expr {$best eq "" ? "register to register" : $best}
}
