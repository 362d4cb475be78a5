# Abstract without the acq_run pin
/^  PIN acq_run$/,/^  END acq_run$/d
