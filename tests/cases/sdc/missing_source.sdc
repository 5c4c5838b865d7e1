# Bad case for scripts/inline_sdc.py: sources a file that is not there
source [file join [file dirname [info script]] missing.sdc]
