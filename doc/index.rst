Takahe-MTT
==========

Takahe-MTT is the transaction translator of a four-port USB 2.0 hub, one L-shaped
hard block on IHP SG13G2. The documents build with docutils, one HTML page each,
into ``build/doc/``.

#. `Specification <plan.html>`_
#. `Interface <interface.html>`_
#. `Integration <integration.html>`_
#. `Protocol models <protocol_models.html>`_
#. `Design review <design_review.html>`_
#. `Technology set-up <technology_setup.html>`_
