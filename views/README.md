# Partition views

The abstracts and timing models of `mbx_bank` and `mbx_switch` that the top
level's synthesis (for their ports), its sign-off configuration and CI read. They are generated files, one
OpenROAD session per corner, with the constraints read without
`set_driving_cell`.

| Partition | Source | Generator | Run |
|---|---|---|---|
| `mbx_bank` | final database and its SPEF | `flow/views.tcl` through `make mbx_bank-views`, copied by `make publish-views-mbx_bank` | bank-final-6 |
| `mbx_switch` | final database after the ECO stage, and its SPEF | `flow/views.tcl` through `make mbx_switch-views`, copied by `make publish-views-mbx_switch` | switch-eco-6 |

A routed partition's final views replace its clock tree views through
`make publish-views-LEVEL`.
