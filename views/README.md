# Views

The block's LEF abstract and its Liberty timing models at ss, tt and ff in the
functional mode. They are generated files: `make views` writes them into
build/flow/views_out/ from the final database and its extracted parasitics, and
they are copied here after every change to the layout. Sign-off compares each
one with the file just built (`[[rebuilt]]` in signoff/maluku_fsi.toml). The
files here were written from the final layout of r25 (commit 88e8adf), the
layout with spare cells and decap that is meant for release 1.2.

| file | view |
|---|---|
| maluku_fsi.lef | abstract with pins, obstructions and the VPWR and VGND met5 straps |
| maluku_fsi_ss_100C_1v60.lib | timing model at ss, max RC |
| maluku_fsi_tt_025C_1v80.lib | timing model at tt, nominal RC |
| maluku_fsi_ff_n40C_1v95.lib | timing model at ff, min RC |

The other hand-off views and the limits of these models are described in the
maluku-fsi integration notes, section "Views".
